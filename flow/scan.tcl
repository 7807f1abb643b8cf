# Pauridia-SPC scan insertion

proc scan_port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { fail "port $name is missing; scan ports must be declared in the RTL" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Replace every flop by the scan flop, keeping its name, place and connections
proc scan_swap_flops {} {
    set block [ord::get_db_block]
    set scan_master [[ord::get_db] findMaster $::scan_flop]
    set enable [scan_port_net scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![is_flop $master]} continue
        if {[$master getName] ne $::scan_flop} {
            set name [$inst getName]
            set connections {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
            }
            lassign [$inst getOrigin] x y
            set orient [$inst getOrient]
            set status [$inst getPlacementStatus]
            odb::dbInst_destroy $inst
            set inst [odb::dbInst_create $block $scan_master $name]
            foreach {pin net} $connections {
                set iterm [$inst findITerm $pin]
                if {$iterm eq "NULL"} { fail "$::scan_flop has no pin $pin for $name" }
                $iterm connect $net
            }
            $inst setOrient $orient
            $inst setOrigin $x $y
            $inst setPlacementStatus $status
            incr swapped
        }
        [$inst findITerm SCE] connect $enable
    }
    puts "scan: $swapped flops swapped to $::scan_flop"
}

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc scan_root_clock {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set cell [$driver getInst]
        set next ""
        foreach pin {CLK A} {
            set input [$cell findITerm $pin]
            if {$input ne "NULL"} { set next $input; break }
        }
        if {$next eq ""} { return "" }
        set net [$next getNet]
    }
    return ""
}

proc scan_driver_through_buffers {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return [list port [[lindex [$net getBTerms] 0] getName]] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return {} }
        set cell [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} { return [list cell [$cell getName]] }
        set net [[$cell findITerm A] getNet]
    }
    return {}
}

# A flop that takes a foreign signal: data from another clock or a port, or a reset straight from a port
proc scan_first_stage {inst root roots} {
    foreach pin {D RESET_B} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} continue
        lassign [scan_driver_through_buffers $net] kind name
        if {$kind eq "port" && $name ni [list $::scan_clock_chain0 $::scan_clock_others]} { return 1 }
        if {$kind eq "cell" && $pin eq "D" && [dict exists $roots $name] && [dict get $roots $name] ne $root} { return 1 }
    }
    return 0
}

# Order flops west to east in columns, alternately up and down
proc scan_snake {flops column} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set col [expr {int($x / $column)}]
        lappend keyed [list $col [expr {$col % 2 ? -$y : $y}] $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lappend ordered [lindex $item 2] }
    return $ordered
}

proc scan_connect {pin net} {
    set old [$pin getNet]
    if {$old ne "NULL"} { $pin disconnect }
    $pin connect $net
}

proc scan_q_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# Cut each scan output loose from its tie-off, and sweep the cells that then drive nothing
proc scan_release_outputs {} {
    set block [ord::get_db_block]
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
        set bterm [$block findBTerm "scan_out\[$chain\]"]
        if {$bterm eq "NULL"} { fail "port scan_out\[$chain\] is missing; scan ports must be declared in the RTL" }
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        $bterm disconnect
        # Hold the port on a net of its own until the chain drives it
        set hold [odb::dbNet_create $block "scan_out_$chain"]
        $bterm connect $hold
        while {$net ne "NULL" && ![llength [$net getBTerms]]} {
            set loads 0
            foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
            if {$loads} break
            set driver [$net getFirstOutput]
            set up "NULL"
            if {$driver ne "NULL"} {
                set cell [$driver getInst]
                if {![regexp {^sg13g2_(buf_|inv_|tie)} [[$cell getMaster] getName]]} { fail "scan_out\[$chain\] is driven by logic ([$cell getName])" }
                set input [$cell findITerm A]
                if {$input ne "NULL"} { set up [$input getNet] }
                odb::dbInst_destroy $cell
            }
            odb::dbNet_destroy $net
            set net $up
        }
    }
}

# Stitch the chains by place: chain 0 on pclk, the others on clk_dsp and balanced
proc scan_stitch_chains {} {
    set block [ord::get_db_block]
    set roots {}
    set flops {}
    foreach inst [$block getInsts] {
        if {![is_flop [$inst getMaster]]} continue
        if {[[$inst getMaster] getName] ne $::scan_flop} { fail "[$inst getName] is a [[$inst getMaster] getName], not a $::scan_flop" }
        set root [scan_root_clock [$inst findITerm CLK]]
        if {$root ni [list $::scan_clock_chain0 $::scan_clock_others]} { fail "[$inst getName] has no clock from a port ($root)" }
        dict set roots [$inst getName] $root
        dict lappend flops $root $inst
    }
    set others [expr {$::scan_chains - 1}]
    set domain [dict get $flops $::scan_clock_others]
    set keyed {}
    foreach inst $domain {
        lassign [$inst getLocation] x y
        lappend keyed [list [expr {-$y}] $inst]
    }
    set by_height {}
    foreach item [lsort -real -index 0 $keyed] { lappend by_height [lindex $item 1] }
    set chains [list [scan_snake [dict get $flops $::scan_clock_chain0] [dbu 40]]]
    set count [llength $by_height]
    for {set chain 0} {$chain < $others} {incr chain} {
        set first [expr {$chain * $count / $others}]
        set last [expr {($chain + 1) * $count / $others - 1}]
        lappend chains [scan_snake [lrange $by_height $first $last] [dbu 40]]
    }

    set chain 0
    foreach members $chains {
        set root [expr {$chain ? $::scan_clock_others : $::scan_clock_chain0}]
        # Move a synchronizer's first stage away from the chain's end
        set end [expr {[llength $members] - 1}]
        if {[scan_first_stage [lindex $members $end] $root $roots]} {
            for {set i [expr {$end - 1}]} {$i >= 0} {incr i -1} {
                if {![scan_first_stage [lindex $members $i] $root $roots]} {
                    set tail [lindex $members $end]
                    lset members $end [lindex $members $i]
                    lset members $i $tail
                    break
                }
            }
            if {[scan_first_stage [lindex $members end] $root $roots]} { fail "chain $chain can only end on a synchronizer" }
        }
        set net [scan_port_net "scan_in\[$chain\]"]
        foreach inst $members {
            scan_connect [$inst findITerm SCD] $net
            set net [scan_q_net $inst]
        }
        set bterm [$block findBTerm "scan_out\[$chain\]"]
        set hold [$bterm getNet]
        if {$hold ne "NULL"} {
            if {[$hold getFirstOutput] ne "NULL" || [llength [$hold getITerms]]} { fail "scan_out\[$chain\] is already driven" }
            $bterm disconnect
            odb::dbNet_destroy $hold
        }
        $bterm connect $net
        puts "scan: chain $chain on $root, [llength $members] flops, ends at [[lindex $members end] getName]"
        incr chain
    }
}
