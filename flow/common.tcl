# Pauridia-SPC layout session setup

set top $::env(TOP)
set flow_dir $::env(FLOW_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source flow/settings.tcl
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} { source $::env(FLOW_SETTINGS) }
source flow/via_resistance.tcl
source flow/spares.tcl

# Use the technology LEF that sign-off reads, because its TopMetal1 pitch and via rules differ from the kit copy
set tech_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set macro_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set slow_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $macro_masters {
    lappend slow_libs $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    lappend fast_libs $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
set dont_use_cells [split $::env(DONT_USE_CELLS)]
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set wire_values $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Take the updated kit's technology LEF, extraction rules and layer RC for a product built on it
if {[info exists ::env(KIT_DIR)] && $::env(KIT_DIR) ne ""} {
    set tech_lef $::env(KIT_DIR)/sg13g2_tech.lef
    set rcx_rules $::env(KIT_DIR)/IHP_rcx_patterns.rules
    set wire_values $::env(KIT_DIR)/setRC.tcl
}

proc read_libraries {} {
    global tech_lef cell_lef kit macro_masters slow_libs fast_libs
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $macro_masters { read_lef $kit/sg13g2_sram/lef/$master.lef }
    define_corners slow fast
    foreach lib $slow_libs { read_liberty -corner slow $lib }
    foreach lib $fast_libs { read_liberty -corner fast $lib }
}

# Refuse an SDC object query in which any name matches nothing
proc strict_queries {on} {
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        if {$on && [info commands ::loose_$command] eq ""} {
            rename ::$command ::loose_$command
            proc ::$command {args} [string map [list CMD $command] {
                set found [::loose_CMD {*}$args]
                if {"-quiet" in $args || "-of_objects" in $args || "-filter" in $args} { return $found }
                set options {}
                set names {}
                foreach word $args {
                    if {[string match -* $word]} { lappend options $word } else { lappend names {*}$word }
                }
                foreach name $names {
                    if {![llength [::loose_CMD {*}$options -quiet $name]]} { error "CMD: $name matches nothing" }
                }
                return $found
            }]
        } elseif {!$on && [info commands ::loose_$command] ne ""} {
            rename ::$command {}
            rename ::loose_$command ::$command
        }
    }
}

proc read_constraints {} {
    strict_queries 1
    read_sdc $::env(SDC_FILE)
    strict_queries 0
}

proc set_wire_values {} {
    source $::wire_values
}

proc load_stage {name {tree 0}} {
    read_libraries
    read_db $::flow_dir/$name.odb
    set ::clock_tree_built $tree
    read_constraints
    set_wire_values
    set_routing_layers -signal $::signal_layers -clock $::signal_layers
    set_dont_use $::dont_use_cells
    if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} { source $::env(FLOW_HOOKS) }
    if {![info exists ::hold_repair_options]} { set ::hold_repair_options {} }
}

proc save_stage {name} {
    write_db $::flow_dir/$name.odb
    write_def $::flow_dir/$name.def
    puts "stage $name written"
}

proc fail {message} {
    puts "FLOW FAIL: $message"
    exit 1
}

# Stop on unconstrained endpoints, unclocked registers and loops
proc check_constraints {report} {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
    set channel [open $report]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    # Time each endpoint that the check names, because it also names some that a set_max_delay bounds
    set open {}
    set other {}
    set listing 0
    foreach line $lines {
        if {[regexp {unconstrained endpoint} $line]} { set listing 1; continue }
        if {$listing && [regexp {^\s+(\S+)$} $line -> pin]} {
            set text ""
            set pins [get_pins -quiet $pin]
            if {![llength $pins]} { set pins [get_ports -quiet $pin] }
            if {[llength $pins]} {
                with_output_to_variable text [list report_checks -to $pins -path_delay max -format end]
            }
            if {![llength $pins] || [string match "*No paths found*" $text] || ![regexp {(MET|VIOLATED)} $text]} {
                lappend open $pin
            }
            continue
        }
        set listing 0
        if {$line ne ""} { lappend other $line }
    }
    if {[llength $open] || [llength $other]} {
        set channel [open $report a]
        puts $channel "\nEndpoints with no timed setup path: [llength $open]"
        foreach pin $open { puts $channel "  $pin" }
        close $channel
        fail "timing setup is incomplete, see $report"
    }
    puts "constraints complete, [llength $lines] lines of the check reviewed"
}

# Slew, capacitance and fanout violations off the clock network, which the trees' own stage answers for
proc limit_violations {} {
    set text ""
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    set count 0
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s.*VIOLATED} $line -> name]} continue
        set pins [get_pins -quiet $name]
        if {[llength $pins] && [sta::is_clock [lindex $pins 0]]} continue
        incr count
    }
    return $count
}

# Stop if any clock-network pin's slew at the slow corner is over the layout's target
proc clock_slew_check {target stage} {
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin]} continue
        set slew [get_property $pin slew_max]
        if {$slew > $target} { incr over }
        if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
    }
    puts [format "%s: worst clock-pin slew %.3f ns at %s, %d pins over %.3f ns" $stage $worst $worst_pin $over $target]
    if {$over} { fail "$stage: clock-pin slew over the target of $target ns" }
}

# Clock arrival at a pin at the slow corner, early and late averaged
proc clock_arrival {pin} {
    set text ""
    with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
    if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Extract the routed wires and time with them
proc extract_wires {spef} {
    restore_via_resistance $::tech_lef
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $spef
    set root [file rootname $spef]
    exec python3 scripts/scale_spef.py $spef ${root}_max.spef --cap $::rc_max_cap >@ stdout
    exec python3 scripts/scale_spef.py $spef ${root}_min.spef --cap $::rc_min_cap >@ stdout
    read_wires $spef
}

# Time the slow corner at maximum RC and the fast one at minimum, since the extraction rules are nominal
proc read_wires {spef} {
    set root [file rootname $spef]
    read_spef -corner slow ${root}_max.spef
    read_spef -corner fast ${root}_min.spef
}

proc um {dbu} { expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc dbu {um} { expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])} }

proc find_macros {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
    }
    return $found
}

proc is_flop {master} {
    expr {[$master isSequential] && ![$master isBlock] && [$master findMTerm D] ne "NULL" && [$master findMTerm CLK] ne "NULL"}
}
