# Pauridia-SPC placement

source flow/common.tcl
source flow/scan.tcl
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
