# Pauridia-SPC clock trees

source flow/common.tcl
load_stage 4_place
set block [ord::get_db_block]
set reports $flow_dir/reports

# Build the trees, leaves within the fanout limit of 8
if {![info exists ::cts_tool_options]} { set ::cts_tool_options {} }
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}$::cts_tool_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement
spare_hold_flops

# Feed each SRAM clock pin by a buffer of its own from a higher tree net, so that the SRAM is clocked early
proc tree_parent {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "NULL" }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} { return "NULL" }
    return [$input getNet]
}

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
    return $count
}

set macros {}
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend macros $inst } }
set taps {}
foreach inst $macros {
    set clock_pin [$inst findITerm A_CLK]
    set leaf [$clock_pin getNet]
    set name [$inst getName]/A_CLK
    set at [clock_arrival [get_pins $name]]
    set want [expr {$at - $macro_clock_early - $macro_clock_feed}]

    # Place of the feed's buffer, in front of the macro's pin edge just outside its halo
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set gap [expr {$macro_halo + 2.0}]
    set y [expr {[$inst getOrient] eq "MX" ? [um [$box yMax]] + $gap : [um [$box yMin]] - $gap}]

    # Climb the tree to a net early enough for the feed and its repeaters, one feed to a net, so that no tree
    # buffer drives several feeds
    set chosen "NULL"
    set net [tree_parent $leaf]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set from [clock_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
        if {$from eq ""} break
        set driver_box [[$driver getInst] getBBox]
        set length [expr {abs([um [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]] - $x) \
            + abs([um [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]] - $y)}]
        set repeaters [expr {max(0, int(ceil($length / $macro_feed_split)) - 1)}]
        if {[sink_count $net] < $clock_cluster_size && [lsearch -exact $taps [$net getName]] < 0} { set chosen $net }
        if {$from + $repeaters * $macro_feed_repeat_delay <= $want} break
        set net [tree_parent $net]
    }
    if {$chosen eq "NULL"} {
        puts "cts: $name stays on its leaf net"
        continue
    }
    lappend taps [$chosen getName]
    $clock_pin disconnect
    $clock_pin connect $chosen
    insert_buffer -buffer_cell $clock_macro_buffer -load_pins [list $name] -location [list $x $y] \
        -buffer_name sram_clock -net_name sram_clock

    # Remove a leaf buffer that now drives nothing
    while {$leaf ne "NULL" && [sink_count $leaf] == 0 && ![llength [$leaf getBTerms]]} {
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL"} break
        set buffer [$driver getInst]
        set up [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $leaf
        set leaf $up
    }
}
# Repeat each long SRAM feed every macro_feed_split um, since one tree buffer driving millimetres of wire to
# several feeds breaks the clock-path transition limit
foreach inst [$block getInsts] {
    if {![string match sram_clock* [$inst getName]]} continue
    set input [$inst findITerm A]
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set box [$inst getBBox]
    set x1 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y1 [expr {([$box yMin] + [$box yMax]) / 2}]
    set box [[$driver getInst] getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
    set length [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    set count [expr {int(ceil($length / $macro_feed_split)) - 1}]
    if {$count < 1} continue
    puts [format "cts: %s fed over %.0f um, %d repeaters" [$inst getName] $length $count]
    set load [$inst getName]/A
    for {set step 1} {$step <= $count} {incr step} {
        set share [expr {double($step) / ($count + 1)}]
        set location [list [um [expr {$x1 + ($x0 - $x1) * $share}]] [um [expr {$y1 + ($y0 - $y1) * $share}]]]
        set repeater [insert_buffer -buffer_cell $clock_root_buffer -load_pins [list $load] -location $location \
            -buffer_name sram_feed -net_name sram_feed]
        set load [get_full_name $repeater]/A
    }
}
detailed_placement
estimate_parasitics -placement

# Give the next larger buffer to each tree driver whose loads' edges come within clock_slew_guard of the target,
# two rounds at most, since the extracted wires come out a little slower than these estimates
for {set round 1} {$round <= 2} {incr round} {
    set drivers {}
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} continue
        if {[get_property $pin slew_max] <= $clock_slew_target - $clock_slew_guard} continue
        foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
            if {[get_property $other direction] eq "output"} { dict set drivers [get_full_name [get_cells -of_objects $other]] 1 }
        }
    }
    set grown 0
    foreach name [dict keys $drivers] {
        set inst [$block findInst $name]
        set size [lsearch -exact $clock_buffers [[$inst getMaster] getName]]
        if {$size < 0 || $size == [llength $clock_buffers] - 1} continue
        $inst swapMaster [[ord::get_db] findMaster [lindex $clock_buffers [expr {$size + 1}]]]
        incr grown
    }
    puts "cts: $grown tree drivers grown, round $round"
    if {!$grown} break
    detailed_placement
    estimate_parasitics -placement
}
# Give each tree buffer that a clock gate drives the next smaller size where the gate's edges come within
# clock_slew_guard of the target, since the gate has one size and cannot be grown
set shrunk 0
foreach inst [$block getInsts] {
    if {![string match "*gcp*" [[$inst getMaster] getName]]} continue
    set out [$inst findITerm GCLK]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
    set loads {}
    set slow 0
    foreach iterm [[$out getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set pin [get_pins [$load getName]/[[$iterm getMTerm] getName]]
        if {[get_property $pin slew_max] > $clock_slew_target - $clock_slew_guard} { set slow 1 }
        lappend loads $load
    }
    if {!$slow} continue
    foreach load $loads {
        set size [lsearch -exact $clock_buffers [[$load getMaster] getName]]
        if {$size < 2} continue
        $load swapMaster [[ord::get_db] findMaster [lindex $clock_buffers [expr {$size - 1}]]]
        incr shrunk
    }
}
puts "cts: $shrunk buffers behind clock gates shrunk"
if {$shrunk} {
    detailed_placement
    estimate_parasitics -placement
}
foreach inst $macros {
    set pin [get_pins [$inst getName]/A_CLK]
    puts [format "cts: %s clock at %.3f ns" [$inst getName] [clock_arrival $pin]]
}

# Time the ports against the tree from now on
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# Repair setup and hold at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$::hold_repair_options
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_clock_latency > $reports/cts_latency.rpt
report_clock_skew > $reports/cts_skew.rpt

# Worst clock-network pin slew over the corners, against the SDC's clock-path limit
set worst_slew 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} { set worst_slew $slew; set worst_pin [get_full_name $pin] }
}
puts [format "cts: worst clock-pin slew %.3f ns at %s" $worst_slew $worst_pin]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_checks -path_delay max -corner slow -group_path_count 20 -format full -digits 3 > $reports/cts_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full -digits 3 > $reports/cts_hold_paths.rpt

spare_verify cts
save_stage 5_cts
