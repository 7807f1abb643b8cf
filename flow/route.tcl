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

# Move a cell that the router leaves hemmed in under a supply via stack clear of the TopMetal1 strap above it,
# since its pins can't be reached beside the stack, then route its nets again
proc violation_cells {report} {
    if {![file exists $report]} { return {} }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set cells {}
    foreach {match name} [regexp -all -inline -line {inst:(\S+)} $text] { lappend cells [string map {\\ {}} $name] }

    # Take the cells of a signal net at a violation that names nets alone, within 1 um of it
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach {match sources x1 y1 x2 y2} [regexp -all -inline {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        if {[string match *inst:* $sources]} continue
        foreach {net_match name} [regexp -all -inline {net:(\S+)} $sources] {
            set net [$block findNet [string map {\\ {}} $name]]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach iterm [$net getITerms] {
                set box [[$iterm getInst] getBBox]
                if {[$box xMin] <= ($x2 + 1) * $units && [$box xMax] >= ($x1 - 1) * $units
                        && [$box yMin] <= ($y2 + 1) * $units && [$box yMax] >= ($y1 - 1) * $units} {
                    lappend cells [[$iterm getInst] getName]
                }
            }
        }
    }
    return [lsort -unique $cells]
}

proc strap_over {block box} {
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal1"} continue
                if {[$shape xMin] < [$box xMax] && [$shape xMax] > [$box xMin]} { return $shape }
            }
        }
    }
    return "NULL"
}

proc reroute_moved {before} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
}

set violations [route_violations $reports/route_drc.rpt]
set block [ord::get_db_block]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set moved {}
for {set round 1} {$violations && $round <= $route_rounds} {incr round} {
    set before {}
    foreach inst [$block getInsts] { dict set before [$inst getName] [$inst getLocation] }
    global_route -start_incremental
    foreach name [violation_cells $reports/route_drc.rpt] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
        set box [$inst getBBox]
        set strap [strap_over $block $box]
        lassign [$inst getLocation] x y
        if {$strap eq "NULL"} {
            set x [expr {$x + 8 * $site}]
        } elseif {([$box xMin] + [$box xMax]) < ([$strap xMin] + [$strap xMax])} {
            set x [expr {[$strap xMin] - ([$box xMax] - [$box xMin]) - 2 * $site}]
        } else {
            set x [expr {[$strap xMax] + 2 * $site}]
        }
        # Move a cell that a round already moved one row down as well, since beside the strap it stayed stuck
        if {[dict exists $moved $name]} {
            set y [expr {$y - [[[lindex [$block getRows] 0] getSite] getHeight]}]
            set x [expr {$x - 16 * $site}]
        }
        dict set moved $name 1
        puts "route: moving $name from [$inst getLocation] to $x $y"
        $inst setLocation $x $y
    }
    detailed_placement
    reroute_moved $before
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $reports/route_drc.rpt -verbose 1
    set violations [route_violations $reports/route_drc.rpt]
    puts "route: $violations violations after moving cells, round $round"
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

# Repair antennas that the moves and the hold repair left, with diodes, since bridges did not hold there
for {set round 1} {$round <= $route_rounds} {incr round} {
    set antennas [check_antennas -report_file $reports/antenna.rpt]
    if {!$antennas} break
    puts "route: final round $round starts with $antennas antenna nets"
    repair_antennas sg13g2_antennanp -ratio_margin 10 -diode_only
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $reports/route_drc.rpt -verbose 1
}

set antennas [check_antennas -report_file $reports/antenna.rpt]
set violations [route_violations $reports/route_drc.rpt]
puts "route: $violations violations and $antennas antenna nets left"

spare_verify route
save_stage 6_route
