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
set violations [limit_violations]
puts "route: $violations slew, capacitance or fanout violations off the clock network on the global routes"
if {$violations} { repair_design }
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$::hold_repair_options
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

# Cells by name with their master and place, to find what a repair changed
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

# Drop the wires of every net on a cell that is new, resized or moved since the states were taken
proc drop_changed_wires {before} {
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    return $changed
}

# Cells on the paths into the APB interface's registers (status, configuration, decode and read data), which a
# later metal-only change joins and which keep the slack that the spare cells' reach is derived from
proc register_path_cells {} {
    set pins [get_pins -quiet -filter "direction == input" {u_apb.*/D}]
    set names {}
    foreach cell [get_fanin -to $pins -flat -only_cells] {
        set name [get_full_name $cell]
        if {[[ord::get_db_block] findInst $name] ne "NULL"} { lappend names $name }
    }
    return $names
}

# Worst setup slack over a list of pins
proc worst_pin_slack {pins} {
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} { set worst $slack }
    }
    return $worst
}

# Repair setup and hold on extracted wires, give the slack beyond the recovery margin back for area and power,
# and route the nets that changed, until both margins hold. The flow's extracted setup slack reads 0.29 to
# 0.40 ns below the sign-off's on the worst path (release 2.0 record), so routed_setup_margin keeps the base
# over its 5% margin at sign-off
extract_wires $flow_dir/6_route.spef
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "route: extracted setup slack %.3f ns, hold slack %.3f ns" $setup $hold]
set kept {}
foreach name [register_path_cells] {
    set inst [[ord::get_db_block] findInst $name]
    if {![$inst isDoNotTouch]} { $inst setDoNotTouch 1; lappend kept $inst }
}
puts "route: [llength $kept] cells on the APB registers' paths kept out of the recovery"
set before [cell_states]
global_route -start_incremental
if {$setup < $routed_setup_margin} { repair_timing -setup -setup_margin $routed_setup_margin }
set keep [expr {max($routed_setup_margin, min($recover_setup_margin, [worst_slack -max]))}]
puts [format "route: recovery keeps %.3f ns of setup slack" $keep]
repair_timing -recover_power $recover_share -setup_margin $keep
foreach inst $kept { $inst setDoNotTouch 0 }
repair_timing -hold -hold_margin $hold_margin {*}$::hold_repair_options
detailed_placement
puts "route: [drop_changed_wires $before] cells changed on extracted wires"
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $reports/route_drc.rpt -verbose 1
extract_wires $flow_dir/6_route.spef
for {set round 1} {$round <= $route_rounds} {incr round} {
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    puts [format "route: extracted setup slack %.3f ns, hold slack %.3f ns, round %d" $setup $hold $round]
    if {$setup >= $routed_setup_margin && $hold >= $hold_margin} break
    set before [cell_states]
    global_route -start_incremental
    if {$setup < $routed_setup_margin} { repair_timing -setup -setup_margin $routed_setup_margin }
    if {$hold < $hold_margin} { repair_timing -hold -hold_margin $hold_margin {*}$::hold_repair_options }
    detailed_placement
    puts "route: [drop_changed_wires $before] cells changed on extracted wires"
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $reports/route_drc.rpt -verbose 1
    extract_wires $flow_dir/6_route.spef
}
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "route: extracted setup slack %.3f ns, hold slack %.3f ns at the end" $setup $hold]
if {$setup < $routed_setup_margin || $hold < $hold_margin} { fail "route: the extracted slacks miss the margins" }
set apb [get_pins -quiet -filter "direction == input" {u_apb.*/D}]
puts [format "route: worst setup slack into the APB registers %.3f ns" [worst_pin_slack $apb]]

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
