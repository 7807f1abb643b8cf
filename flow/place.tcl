# Pauridia-SPC placement

source flow/common.tcl
source flow/scan.tcl
source flow/fanout_trees.tcl
load_stage 3_pdn
set reports $flow_dir/reports
file mkdir $reports

# Place globally, driven by timing
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Legalize, then insert the spare groups on free sites, ahead of the chains and the reset tree that take their flops
detailed_placement
spare_insert
spare_record

# Stitch the scan chains by place
scan_stitch_chains

# Build the scan-enable and reset trees anew by place, in place of the chains that timing-driven placement left
set built [dict create]
set index 0
foreach net [fanout_tree_nets] {
    dict for {pin count} [fanout_tree_build $net tree_$index] { dict incr built $pin $count }
    incr index
}

# Stop unless the scan-enable tree reaches every scan-enable pin and a reset tree was built
set enables 0
foreach inst [[ord::get_db_block] getInsts] { if {[$inst findITerm SCE] ne "NULL"} { incr enables } }
set reached [expr {[dict exists $built SCE] ? [dict get $built SCE] : 0}]
if {$reached != $enables} { fail "trees: $reached of $enables scan-enable pins are on a rebuilt tree" }
if {![dict exists $built RESET_B]} { fail "trees: no reset tree was built" }
puts "trees: $reached scan-enable and [dict get $built RESET_B] reset pins on rebuilt trees"
detailed_placement
check_constraints $reports/place_setup.rpt

# Buffer the ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -case_ports
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
estimate_parasitics -placement
report_wns -max -digits 3 > $reports/place_wns_before_repair.rpt
report_tns -max -digits 3 >> $reports/place_wns_before_repair.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -format full -digits 3 > $reports/place_setup_paths_before_repair.rpt
report_checks -path_delay max -corner slow -group_path_count 3000 -endpoint_path_count 1 -format end -digits 3 > $reports/place_setup_ends_before_repair.rpt

# Repair setup on the placement, then legalize
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

# Report setup at the slow corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_wns -max -digits 3 > $reports/place_wns.rpt
report_tns -max -digits 3 > $reports/place_tns.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -format full -digits 3 -fields {fanout capacitance slew} > $reports/place_setup_paths.rpt
report_checks -path_delay max -corner slow -group_path_count 3000 -endpoint_path_count 1 -format end -digits 3 > $reports/place_setup_ends.rpt

spare_verify place
save_stage 4_place
