# Pauridia-SPC kit-update ECO

source flow/common.tcl
set eco_dir $::env(ECO_DIR)
set kit_dir $::env(KIT_ECO_DIR)
set reports $eco_dir/reports
file mkdir $reports

# Take the updated technology LEF, extraction rules and layer RC
set tech_lef $kit_dir/[file tail $tech_lef]
set rcx_rules $kit_dir/[file tail $rcx_rules]
proc set_wire_values {} { source $::kit_dir/setRC.tcl }
set channel [open $kit_dir/banned_cells.txt]
set banned [split [string trim [read $channel]]]
close $channel
puts "eco: banned cells $banned"

# Keep the updated layer capacitance across read_db, because the base database carries the technology as shipped
read_libraries
set layer_capacitance {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        dict set layer_capacitance [$layer getName] [list [$layer getCapacitance] [$layer getEdgeCapacitance]]
    }
}
read_db $flow_dir/7_finish.odb
foreach layer [[ord::get_db_tech] getLayers] {
    if {[dict exists $layer_capacitance [$layer getName]]} {
        lassign [dict get $layer_capacitance [$layer getName]] area edge
        $layer setCapacitance $area
        $layer setEdgeCapacitance $edge
    }
}
set ::clock_tree_built 1
read_constraints
set_wire_values
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use [concat $dont_use_cells $banned]
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} { source $::env(FLOW_HOOKS) }
set block [ord::get_db_block]

proc is_logic_cell {master} {
    expr {![$master isBlock] && ![regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]}
}

proc slack_line {label} {
    set slacks {}
    foreach side {-max -min} {
        foreach scene {slow fast} { lappend slacks [worst_slack $side -scene $scene] }
    }
    puts [format "eco: %s: setup %.3f ns slow, %.3f ns fast; hold %.3f ns slow, %.3f ns fast" $label {*}$slacks]
    return $slacks
}

# List the pins of a net with the master, place and orientation of each cell
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
    }
    return [lsort $pins]
}

proc signal_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial]} { lappend nets $net }
    }
    return $nets
}

# Record the base cells for the count at the end
set base {}
foreach inst [$block getInsts] {
    if {[is_logic_cell [$inst getMaster]]} {
        dict set base [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin]]
    }
}
puts "eco: base holds [dict size $base] logic cells"

# Time the base on the updated kit
extract_wires $eco_dir/base_on_update.spef
slack_line "base on the updated kit"

# Find a like-pinned allowed master for each banned instance
proc signal_pins {master} {
    set names {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { lappend names [$mterm getName] }
    }
    return [lsort $names]
}

proc allowed {name} {
    foreach pattern [concat $::dont_use_cells $::banned] {
        if {[string match $pattern $name]} { return 0 }
    }
    return 1
}

proc replacement {master} {
    set pins [signal_pins $master]
    set stem [regsub {_[0-9]+$} [$master getName] ""]
    set best ""
    set best_area 0
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set name [$candidate getName]
            if {[$candidate isBlock] || ![allowed $name] || [signal_pins $candidate] ne $pins} continue
            # Turn a delay cell into the smallest buffer, any other cell into a larger drive of itself
            if {$pins eq {A X}} {
                if {![string match sg13g2_buf_* $name]} continue
            } elseif {[regsub {_[0-9]+$} $name ""] ne $stem} continue
            set area [expr {[$candidate getWidth] * [$candidate getHeight]}]
            if {$best eq "" || $area < $best_area} {
                set best $name
                set best_area $area
            }
        }
    }
    return $best
}

set swaps {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $banned} continue
    set target [replacement $master]
    if {$target eq ""} { fail "no allowed cell has the pins of [$master getName] for [$inst getName]" }
    lappend swaps [$inst getName] $target
}
puts "eco: [expr {[llength $swaps] / 2}] banned instances to replace"

# Open the layout for edits: no fill, incremental routes, extracted wires where they stand
proc open_edits {spef} {
    global cells_before nets_before
    remove_fillers
    set cells_before {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getPlacementStatus]]
    }
    set nets_before {}
    foreach net [signal_nets] { dict set nets_before [$net getName] [net_signature $net] }
    global_route -start_incremental
    estimate_parasitics -global_routing
    read_wires $spef
}

proc route_violations {report} {
    if {![file exists $report]} { return 0 }
    set channel [open $report]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}

# Drop the wires of the signal nets that the router's report or the antenna report names
proc drop_stuck_nets {} {
    global reports
    set names {}
    foreach {file pattern} [list $reports/route_drc.rpt {net:(\S+)} $reports/antenna.rpt {^Net: (\S+)}] {
        if {![file exists $file]} continue
        set channel [open $file]
        foreach line [split [read $channel] \n] {
            foreach {match name} [regexp -all -inline $pattern $line] {
                if {$name ni {VDD VSS}} { dict set names $name 1 }
            }
        }
        close $channel
    }
    set dropped 0
    foreach name [dict keys $names] {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr dropped
        }
    }
    puts "eco: wires of $dropped nets with violations dropped: [join [dict keys $names] {, }]"
}

# Legalize new and changed cells with the others locked, drop the wires of nets whose pins changed or moved, and route
proc route_changes {} {
    global cells_before nets_before signal_layers reports route_rounds
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]} continue
        lassign [dict get $cells_before $name] master origin status
        if {[[$inst getMaster] getName] eq $master && [$inst getOrigin] eq $origin && $status eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
    puts "eco: [llength $locked] cells held in place"

    set dropped 0
    foreach net [signal_nets] {
        set name [$net getName]
        if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_signature $net]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr dropped
        }
    }
    puts "eco: wires of $dropped changed nets dropped"
    global_route -end_incremental

    lassign [split $signal_layers -] bottom top
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $reports/route_drc.rpt -verbose 1
    for {set round 1} {$round <= $route_rounds} {incr round} {
        set antennas [check_antennas -report_file $reports/antenna.rpt]
        set violations [route_violations $reports/route_drc.rpt]
        puts "eco: route round $round starts with $violations violations and $antennas antenna nets"
        if {!$antennas && !$violations} break
        # Take diodes alone after a first round, since bridges did not always hold
        if {$antennas && $round == 1} { repair_antennas sg13g2_antennanp -ratio_margin 10 }
        if {$antennas && $round > 1} { repair_antennas sg13g2_antennanp -ratio_margin 10 -diode_only }

        # Route the nets that a plain round left stuck again from their guides
        if {$round > 1} {
            global_route -start_incremental
            drop_stuck_nets
            global_route -end_incremental
        }
        detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $reports/route_drc.rpt -verbose 1
    }
}

# Fill and write the layout before extraction, which drops the router's patches
proc write_layout {} {
    global eco_dir fill_cells reports
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    set antennas [check_antennas -report_file $reports/antenna.rpt]
    set violations [route_violations $reports/route_drc.rpt]
    puts "eco: $violations routing violations and $antennas antenna nets left"
    write_db $eco_dir/7_finish.odb
    write_def $eco_dir/7_finish.def
}

# Swap each banned instance in place
open_edits $eco_dir/base_on_update.spef
set counts {}
foreach {name target} $swaps {
    set from [[[$block findInst $name] getMaster] getName]
    if {![replace_cell $name $target]} { fail "$name could not become $target" }
    dict incr counts "$from to $target"
}
dict for {change count} $counts { puts "eco: $count cells $change" }
slack_line "after the swaps"

# Repair limits, setup and hold at both corners on the updated RC
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$::hold_repair_options
slack_line "after repair"

route_changes
write_layout
extract_wires $eco_dir/7_finish.spef
set slacks [slack_line "routed ECO"]

# Repair again on the extracted ECO while setup or hold misses, two more rounds at most
for {set round 2} {$round <= 3} {incr round} {
    lassign $slacks setup_slow setup_fast hold_slow hold_fast
    set setup [expr {min($setup_slow, $setup_fast)}]
    set hold [expr {min($hold_slow, $hold_fast)}]
    if {$setup >= 0 && $hold >= $hold_margin} break
    open_edits $eco_dir/7_finish.spef
    if {$setup < $setup_margin} { repair_timing -setup -setup_margin $setup_margin }
    if {$hold < $hold_margin} { repair_timing -hold -hold_margin $hold_margin {*}$::hold_repair_options }
    route_changes
    write_layout
    extract_wires $eco_dir/7_finish.spef
    set slacks [slack_line "routed ECO, round $round"]
    lassign $slacks setup_slow setup_fast hold_slow hold_fast
    if {min($setup_slow, $setup_fast) <= $setup && min($hold_slow, $hold_fast) <= $hold} {
        puts "eco: round $round gained nothing, so the repair stops here"
        break
    }
}

clock_slew_check $eco_clock_slew_target eco

# Count the banned cells left and the base cells kept
set kept 0
set banned_left 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] in $banned} { incr banned_left }
    if {![dict exists $base $name]} continue
    if {[dict get $base $name] eq [list [[$inst getMaster] getName] [$inst getOrigin]]} { incr kept }
}
puts [format "eco: %d banned instances left, %d of %d base cells kept (%.2f%%)" \
    $banned_left $kept [dict size $base] [expr {100.0 * $kept / [dict size $base]}]]

spare_verify eco

# Report the final timing, and stop on a miss at either corner
report_tns -max -digits 3
report_checks -path_delay max -corner slow -group_path_count 20 -format full -digits 3 > $reports/eco_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full -digits 3 > $reports/eco_hold_paths.rpt
if {[tcl::mathfunc::min {*}$slacks] < 0} { fail "the ECO misses timing on the updated kit" }
puts "eco: done"
