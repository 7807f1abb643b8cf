# Pauridia-SPC buffer trees of the scan enable and the resets

# Nets that drive more than fanout_tree_min scan-enable or reset pins, through any buffers and inverters
proc fanout_tree_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [fanout_tree_repeater [$driver getInst]] ne ""} continue
        if {$driver ne "NULL" && [string match *tie* [[[$driver getInst] getMaster] getName]]} continue
        set loads {}
        set repeaters {}
        fanout_tree_walk $net 0 loads repeaters
        set count 0
        foreach load $loads {
            if {[[[lindex $load 0] getMTerm] getName] in $::fanout_tree_pins} { incr count }
        }
        if {$count > $::fanout_tree_min} { lappend nets $net }
    }
    return $nets
}

# Kind of a cell that only repeats its input: buffer, inverter, or none
proc fanout_tree_repeater {inst} {
    if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]} { return "" }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} { return buffer }
    if {[string match sg13g2_inv_* $master]} { return inverter }
    return ""
}

# Loads of a net with their polarity, below every buffer and inverter that an earlier step put on it
proc fanout_tree_walk {net parity loads_var repeaters_var} {
    upvar $loads_var loads $repeaters_var repeaters
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set kind [fanout_tree_repeater $inst]
        if {$kind eq ""} {
            lappend loads [list $iterm $parity]
            continue
        }
        lappend repeaters $inst
        fanout_tree_walk [fanout_tree_output $inst] [expr {$kind eq "inverter" ? 1 - $parity : $parity}] loads repeaters
    }
}

# Net that a cell drives
proc fanout_tree_output {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { return [$term getNet] }
    }
    return "NULL"
}

# Place of a pin in microns
proc fanout_tree_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [um $x] [um $y]]
}

# Split points {pin x y} into groups of at most size, cut across the longer side, each group full but one
proc fanout_tree_split {points size} {
    set count [llength $points]
    if {$count <= $size} { return [list $points] }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$span_x >= $span_y ? 1 : 2}]
    set points [lsort -real -index $axis $points]
    set groups [expr {($count + $size - 1) / $size}]
    set first [expr {($groups / 2) * $size}]
    return [concat [fanout_tree_split [lrange $points 0 [expr {$first - 1}]] $size] \
        [fanout_tree_split [lrange $points $first end] $size]]
}

# Buffer the loads of a net level by level: each group of nearby pins gets a buffer at its centre, the larger
# one where the group spans more than fanout_tree_far
proc fanout_tree_levels {pins prefix} {
    set points [lmap iterm $pins { concat [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] [fanout_tree_place $iterm] }]
    set level 0
    set made 0
    while {[llength $points] > $::fanout_tree_size} {
        set next {}
        set index 0
        foreach group [fanout_tree_split $points $::fanout_tree_size] {
            set xs [lmap point $group { lindex $point 1 }]
            set ys [lmap point $group { lindex $point 2 }]
            set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            set cell [expr {$level == 0 ? $::fanout_tree_leaf : $::fanout_tree_branch}]
            if {$span > $::fanout_tree_far} { set cell $::fanout_tree_far_cell }
            set x [expr {[tcl::mathop::+ {*}$xs] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}$ys] / [llength $group]}]
            set name ${prefix}_${level}_$index
            set inst [insert_buffer -buffer_cell $cell -load_pins [lmap point $group { lindex $point 0 }] \
                -location [list $x $y] -buffer_name $name -net_name $name]
            lappend ::fanout_tree_cells [get_full_name $inst]
            lappend next [list [get_full_name $inst]/A $x $y]
            incr index
            incr made
        }
        set points $next
        incr level
    }
    return [list $made $level]
}

# Take the buffers and inverters off a net and build its tree anew by place, its cells held from repair so that
# no later step strings them into chains
proc fanout_tree_build {net prefix} {
    set block [ord::get_db_block]
    set ::fanout_tree_cells {}
    set loads {}
    set repeaters {}
    fanout_tree_walk $net 0 loads repeaters

    # Join every load to the root, those of the other polarity behind one inverter of their own
    set even {}
    set odd {}
    foreach load $loads {
        lassign $load iterm parity
        $iterm disconnect
        if {$parity} { lappend odd $iterm } else { lappend even $iterm; $iterm connect $net }
    }
    set nets {}
    foreach inst $repeaters {
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend nets [$term getNet] }
        }
        odb::dbInst_destroy $inst
    }
    foreach old $nets { if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} { odb::dbNet_destroy $old } }
    if {[llength $odd]} {
        set kinds [dict create]
        foreach iterm $odd { dict incr kinds [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName] }
        puts "trees: [$net getName] inverted loads $kinds"
        set master [[ord::get_db] findMaster $::fanout_tree_inverter]
        set inverter [odb::dbInst_create $block $master ${prefix}_invert]
        set inverted [odb::dbNet_create $block ${prefix}_inverted]
        [$inverter findITerm A] connect $net
        [$inverter findITerm Y] connect $inverted
        foreach iterm $odd { $iterm connect $inverted }
        lassign [fanout_tree_place [lindex $odd 0]] x y
        $inverter setLocation [expr {round($x * [$block getDbUnitsPerMicron])}] [expr {round($y * [$block getDbUnitsPerMicron])}]
        $inverter setPlacementStatus PLACED
        lappend ::fanout_tree_cells [$inverter getName]
        lappend even [$inverter findITerm A]
        fanout_tree_levels $odd ${prefix}_inverted
    }
    lassign [fanout_tree_levels $even $prefix] made levels
    foreach name $::fanout_tree_cells { [$block findInst $name] setDoNotTouch 1 }
    puts [format "trees: %s, %d loads (%d inverted), %d buffers in %d levels, %d earlier buffers and inverters removed" \
        [$net getName] [llength $loads] [llength $odd] $made $levels [llength $repeaters]]
    set kinds [dict create]
    foreach load $loads { dict incr kinds [[[lindex $load 0] getMTerm] getName] }
    return $kinds
}
