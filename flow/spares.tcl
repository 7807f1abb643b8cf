# Pauridia-SPC spare cells

# Registers with their place and root clock
proc spare_registers {} {
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_flop [$inst getMaster]] || [string match spare_* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set box [$inst getBBox]
        lappend registers [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
            [scan_root_clock [$inst findITerm CLK]]]
    }
    return $registers
}

# Site occupancy of every row as a string, 1 where a cell, a macro or a blockage covers the site
proc spare_rows {} {
    set block [ord::get_db_block]
    set core_y [[$block getCoreArea] yMin]
    set rows {}
    set by_line {}
    set height 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set height [$box dy]
        set count [$row getSiteCount]
        dict lappend by_line [expr {([$box yMin] - $core_y) / $height}] [llength $rows]
        lappend rows [dict create row $row x0 [$box xMin] y0 [$box yMin] y1 [$box yMax] \
            site [[$row getSite] getWidth] count $count used [string repeat 0 $count]]
    }

    # Mark each cell, macro and blockage on the rows that it overlaps
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst isPlaced]} { lappend boxes [$inst getBBox] }
    }
    foreach blockage [$block getBlockages] { lappend boxes [$blockage getBBox] }
    foreach box $boxes {
        set first [expr {max(0, ([$box yMin] - $core_y) / $height)}]
        set last [expr {([$box yMax] - 1 - $core_y) / $height}]
        for {set line $first} {$line <= $last} {incr line} {
            if {![dict exists $by_line $line]} continue
            foreach i [dict get $by_line $line] {
                set row [lindex $rows $i]
                set x0 [dict get $row x0]
                set site [dict get $row site]
                set from [expr {max(0, ([$box xMin] - $x0) / $site)}]
                set to [expr {min([dict get $row count] - 1, ([$box xMax] - $x0 + $site - 1) / $site - 1)}]
                if {$to < $from} continue
                dict set row used [string replace [dict get $row used] $from $to [string repeat 1 [expr {$to - $from + 1}]]]
                lset rows $i $row
            }
        }
    }
    return $rows
}

# Place one cell on the free sites nearest to a point, and mark them
proc spare_place {inst x y reach} {
    upvar 1 rows rows
    set width [[$inst getMaster] getWidth]
    set best ""
    set best_cost 0
    for {set i 0} {$i < [llength $rows]} {incr i} {
        set row [lindex $rows $i]
        set dy [expr {abs(([dict get $row y0] + [dict get $row y1]) / 2 - $y)}]
        if {$dy > $reach || ($best ne "" && $dy >= $best_cost)} continue
        set x0 [dict get $row x0]
        set site [dict get $row site]
        set count [dict get $row count]
        set sites [expr {($width + $site - 1) / $site}]
        set free [string repeat 0 $sites]
        set used [dict get $row used]
        set want [expr {int(round(double($x - $width / 2 - $x0) / $site))}]
        set want [expr {min(max($want, 0), $count - $sites)}]
        if {$want < 0} continue

        # Nearest free run at or after the wanted site, and at or before it
        foreach at [list [string first $free $used $want] [string last $free $used [expr {$want + $sites - 1}]]] {
            if {$at < 0} continue
            set dx [expr {abs($x0 + $at * $site + $width / 2 - $x)}]
            if {$dx > $reach} continue
            set cost [expr {$dx + $dy}]
            if {$best eq "" || $cost < $best_cost} {
                set best [list $i $at $sites]
                set best_cost $cost
            }
        }
    }
    if {$best eq ""} { fail "no free sites for [$inst getName] within [um $reach] um of ([um $x], [um $y])" }
    lassign $best i at sites
    set row [lindex $rows $i]
    dict set row used [string replace [dict get $row used] $at [expr {$at + $sites - 1}] [string repeat 1 $sites]]
    lset rows $i $row
    $inst setOrient [[dict get $row row] getOrient]
    $inst setLocation [expr {[dict get $row x0] + $at * [dict get $row site]}] [dict get $row y0]
    $inst setPlacementStatus PLACED
    return $best_cost
}

# Cell that drives a net, followed back through buffers
proc spare_net_source {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq ""} { return [list port [$net getName]] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match "*_buf_*" $master]} { return [list [$inst getName] $master] }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return [list [$inst getName] $master] }
    }
}

# Net that most registers of one clock take on a pin, from the source that most of them reach
# Repair splits a reset's net and a tie's into pieces of any size, so the source is counted before the net,
# as the spare check counts it.
proc spare_common_net {registers clock pin} {
    set sources {}
    set nets {}
    set net_sources {}
    foreach register $registers {
        lassign $register inst x y root
        if {$root ne $clock} continue
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} continue
        set name [$net getName]
        if {![dict exists $nets $name]} { dict set net_sources $name [spare_net_source $net] }
        dict incr sources [dict get $net_sources $name]
        dict incr nets $name
    }
    set best ""
    dict for {source count} $sources {
        if {$best eq "" || $count > [dict get $sources $best]} { set best $source }
    }
    if {$best eq ""} { fail "no register on $clock has its $pin connected" }
    set best_net ""
    dict for {name count} $nets {
        if {[dict get $net_sources $name] ne $best} continue
        if {$best_net eq "" || $count > [dict get $nets $best_net]} { set best_net $name }
    }
    return [[ord::get_db_block] findNet $best_net]
}

# Create one group at a point: its cells, its tie, the flops on their clock, reset and scan enable
proc spare_group {index x y masters clocks} {
    global spare_tie spare_reach
    upvar 1 rows rows
    set block [ord::get_db_block]
    set db [ord::get_db]
    set prefix [format spare_%03d $index]
    set cost 0

    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L_LO] connect $low
    set cost [expr {max($cost, [spare_place $tie $x $y [dbu $spare_reach]])}]

    set counts {}
    set flops 0
    foreach master $masters {
        set stem [regsub {^sg13g2_(.*)_[0-9]+$} $master {\1}]
        if {[is_flop [$db findMaster $master]]} {
            set clock [lindex $clocks $flops]
            set name ${prefix}_flop_$flops
            incr flops
        } else {
            set name ${prefix}_${stem}_[expr {[dict exists $counts $stem] ? [dict get $counts $stem] : 0}]
            dict incr counts $stem
        }
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            switch [[$iterm getMTerm] getName] {
                CLK { $iterm connect [dict get $::spare_clock_nets $clock] }
                RESET_B { $iterm connect [dict get $::spare_reset_nets $clock] }
                SCE { $iterm connect [scan_port_net scan_en] }
                SCD { }
                default { $iterm connect $low }
            }
        }
        set cost [expr {max($cost, [spare_place $inst $x $y [dbu $spare_reach]])}]
    }
    return $cost
}

# Spare groups by the register density of tiles of the core, then wherever a register is still out of reach
proc spare_insert {} {
    global spare_reach spare_margin spare_tile spare_cells spare_dense_cells spare_dense_registers spare_pclk_registers
    global scan_clock_chain0 scan_clock_others
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set registers [spare_registers]
    set rows [spare_rows]

    # Tie each spare flop to the clock port and the reset that most registers of its domain take
    set ::spare_clock_nets {}
    set ::spare_reset_nets {}
    foreach clock [list $scan_clock_others $scan_clock_chain0] {
        dict set ::spare_clock_nets $clock [[$block findBTerm $clock] getNet]
        dict set ::spare_reset_nets $clock [spare_common_net $registers $clock RESET_B]
        puts "spares: $clock flops on net [[dict get $::spare_clock_nets $clock] getName], reset [[dict get $::spare_reset_nets $clock] getName]"
    }

    # Count the registers of each tile
    set columns [expr {int(ceil([um [$core dx]] / $spare_tile))}]
    set lines [expr {int(ceil([um [$core dy]] / $spare_tile))}]
    set tile_x [expr {[$core dx] / double($columns)}]
    set tile_y [expr {[$core dy] / double($lines)}]
    set tiles {}
    foreach register $registers {
        lassign $register inst x y root
        set column [expr {min($columns - 1, int(($x - [$core xMin]) / $tile_x))}]
        set line [expr {min($lines - 1, int(($y - [$core yMin]) / $tile_y))}]
        dict lappend tiles "$column $line" [list $x $y $root]
    }
    puts "spares: [dict size $tiles] of [expr {$columns * $lines}] tiles of [format %.1f [um $tile_x]] x [format %.1f [um $tile_y]] um hold registers"

    # Place a group at the point nearest to all registers of each tile, the centre of their box turned by 45 degrees
    set index 0
    set groups {}
    set worst 0
    foreach key [lsort -dictionary [dict keys $tiles]] {
        set members [dict get $tiles $key]
        set slow 0
        set sums {}
        set differences {}
        foreach member $members {
            lassign $member x y root
            lappend sums [expr {$x + $y}]
            lappend differences [expr {$x - $y}]
            if {$root eq $scan_clock_chain0} { incr slow }
        }
        set sums [lsort -integer $sums]
        set differences [lsort -integer $differences]
        set sum [expr {([lindex $sums 0] + [lindex $sums end]) / 2}]
        set difference [expr {([lindex $differences 0] + [lindex $differences end]) / 2}]
        set x [expr {min(max(($sum + $difference) / 2, [$core xMin]), [$core xMax])}]
        set y [expr {min(max(($sum - $difference) / 2, [$core yMin]), [$core yMax])}]
        set masters $spare_cells
        set clocks [list $scan_clock_others]
        if {[llength $members] > $spare_dense_registers} {
            lappend masters {*}$spare_dense_cells
            lappend clocks $scan_clock_others
        }
        if {$slow >= $spare_pclk_registers} {
            lappend masters sg13g2_sdfrbpq_1
            lappend clocks $scan_clock_chain0
        }
        set worst [expr {max($worst, [spare_group $index $x $y $masters $clocks])}]
        lappend groups [list $x $y]
        puts [format "spares: group %d in tile %s at (%.1f, %.1f) for %d registers, %d cells" \
            $index $key [um $x] [um $y] [llength $members] [expr {[llength $masters] + 1}]]
        incr index
    }

    # Add a group at the centroid of the registers left out of reach, nearest the farthest first
    set reach [dbu [expr {$spare_reach - $spare_margin}]]
    while 1 {
        set far {}
        foreach register $registers {
            lassign $register inst x y root
            set nearest ""
            foreach group $groups {
                lassign $group gx gy
                set distance [expr {abs($x - $gx) + abs($y - $gy)}]
                if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
            }
            if {$nearest > $reach} { lappend far [list $nearest $x $y] }
        }
        if {![llength $far]} break
        lassign [lindex [lsort -integer -decreasing -index 0 $far] 0] distance fx fy
        set sum_x 0
        set sum_y 0
        set near 0
        foreach item $far {
            lassign $item distance x y
            if {abs($x - $fx) + abs($y - $fy) > $reach / 2} continue
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr near
        }
        set x [expr {$sum_x / $near}]
        set y [expr {$sum_y / $near}]
        set worst [expr {max($worst, [spare_group $index $x $y $spare_cells [list $scan_clock_others]])}]
        lappend groups [list $x $y]
        puts [format "spares: group %d at (%.1f, %.1f) for %d registers out of reach" $index [um $x] [um $y] $near]
        incr index
    }

    # Keep the gates and ties from repair; the flops stay free until the tree is built
    set count 0
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        incr count
        if {![is_flop [$inst getMaster]]} { $inst setDoNotTouch 1 }
    }
    foreach net [$block getNets] {
        if {[string match spare_*_low [$net getName]]} { $net setDoNotTouch 1 }
    }
    puts [format "spares: %d groups, %d cells, each cell within %.1f um of its group's point" $index $count [um $worst]]
}

# Hold the spare flops too, once the clock tree is built
proc spare_hold_flops {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] && [is_flop [$inst getMaster]]} {
            $inst setDoNotTouch 1
            incr count
        }
    }
    puts "spares: $count flops held"
}

# Stop where repair sized, buffered or removed a spare, or cut its tie
proc spare_verify {stage} {
    set block [ord::get_db_block]
    set groups {}
    set cells 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^(spare_[0-9]+)_} $name -> prefix]} continue
        incr cells
        dict set groups $prefix 1
        set master [$inst getMaster]
        if {![$inst isDoNotTouch] && (![is_flop $master] || $stage ne "place")} { fail "$name is not held after $stage" }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
                if {[is_flop $master]} continue
                if {[$master getName] eq $::spare_tie} {
                    if {$net eq "NULL" || [$net getName] ne "${prefix}_low"} { fail "$name no longer drives ${prefix}_low after $stage" }
                    continue
                }
                if {$net ne "NULL" && [llength [$net getITerms]] > 1} { fail "$name drives a load after $stage" }
            } elseif {[$iterm isInputSignal]} {
                set pin [[$iterm getMTerm] getName]
                set net [$iterm getNet]
                if {$net eq "NULL"} { fail "$name/$pin is open after $stage" }
                if {$pin ni {CLK RESET_B SCE SCD} && [$net getName] ne "${prefix}_low"} { fail "$name/$pin left its tie after $stage" }
            }
        }
    }
    set expected [[odb::dbIntProperty_find $block spare_cells] getValue]
    if {$cells != $expected} { fail "$cells spare cells after $stage, $expected inserted" }
    puts "spares: $cells cells in [dict size $groups] groups intact after $stage"
}

proc spare_record {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] { if {[string match spare_* [$inst getName]]} { incr count } }
    odb::dbIntProperty_create [ord::get_db_block] spare_cells $count
}
