# Pauridia-SPC routing

source flow/common.tcl
load_stage 5_cts 1
set reports $flow_dir/reports

# Keep routing resources in hand on the crowded lower layers
foreach {layer share} $route_adjustments { set_global_routing_layer_adjustment $layer $share }

# Route globally, then repair on the global routes at both corners
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Protect gates against charge on long wires
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement -verbose

# Count the router's violations in its report
proc route_violations {report} {
    if {![file exists $report]} { return 0 }
    set channel [open $report]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}

# Route in detail on Metal1 to TopMetal1
lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $reports/route_drc.rpt -verbose 1

# Repair what is left, antennas first, a few rounds at most
for {set round 1} {$round <= $route_rounds} {incr round} {
    set antennas [check_antennas -report_file $reports/antenna.rpt]
    set violations [route_violations $reports/route_drc.rpt]
    puts "route: round $round starts with $violations violations and $antennas antenna nets"
    if {!$antennas && !$violations} break
    if {$antennas} { repair_antennas sg13g2_antennanp -ratio_margin 10 }
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $reports/route_drc.rpt -verbose 1
}

# Repair hold on extracted wires, then route the nets that changed
extract_wires $flow_dir/6_route.spef
set hold [worst_slack -min]
puts [format "route: extracted hold slack %.3f ns" $hold]
if {$hold < $hold_margin} {
    set before {}
    foreach inst [[ord::get_db_block] getInsts] { dict set before [$inst getName] 1 }
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $reports/route_drc.rpt -verbose 1
    extract_wires $flow_dir/6_route.spef
    puts [format "route: extracted hold slack %.3f ns after repair" [worst_slack -min]]
}

set antennas [check_antennas -report_file $reports/antenna.rpt]
set violations [route_violations $reports/route_drc.rpt]
puts "route: $violations violations and $antennas antenna nets left"

save_stage 6_route
