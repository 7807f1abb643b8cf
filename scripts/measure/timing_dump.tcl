# Slack of every pin at one corner

read_db $::env(LAYOUT_DB)
foreach lib $::env(CORNER_LIBS) { read_liberty $lib }
if {$::env(LAYER_RC) ne ""} { source $::env(LAYER_RC) }

# Read the SPEF before the constraints as well, because they take the port budgets from clock arrivals
read_spef $::env(LAYOUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
read_spef $::env(LAYOUT_SPEF)
set side $::env(TIMING_SIDE)
set out_dir $::env(TIMING_OUT)
file mkdir $out_dir
set worst [worst_slack -$side]
puts [format "timing dump: worst %s slack %.6f ns" $side $worst]

# Write the worst slack through each pin of a cell, and the arrival at each clock pin
set pins [open [file join $out_dir pins_$side.tsv] w]
set clocks [open [file join $out_dir clock_pins_$side.tsv] w]
puts $pins "pin\tslack_ns"
puts $clocks "pin\tarrival_rise_ns\tslew_ns"
set count 0
set clocked 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [sta::db_to_sta_pin $iterm]
        if {$pin eq "NULL" || $pin eq ""} continue
        set slack [get_property $pin slack_$side]
        puts $pins "[get_full_name $pin]\t$slack"
        incr count
        if {[sta::is_clock $pin]} {
            puts $clocks "[get_full_name $pin]\t[get_property $pin arrival_${side}_rise]\t[get_property $pin slew_max]"
            incr clocked
        }
    }
}
close $pins
close $clocks
puts "timing dump: $count pins, $clocked of them on a clock"

# Write the worst path to every endpoint, with its clock arrivals and the arrival at each pin of its data path
set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
set out [open [file join $out_dir ends_$side.tsv] w]
puts $out "end\tslack_ns\tcheck\tstart\tlaunch_clock_ns\tcapture_clock_ns\tcrpr_ns\tpoints"
foreach end $ends {
    set start [$end startpoint]
    set start_name [get_full_name $start]
    if {[$end is_unconstrained]} continue

    # Launch at the clock pin of the start flop, capture at the end of the target clock path
    set launch ""
    set start_inst [$start instance]
    if {$start_inst ne "NULL" && $start_inst ne ""} {
        set clock_pin [get_pins -quiet [get_full_name $start_inst]/CLK]
        if {[llength $clock_pin]} { set launch [get_property $clock_pin arrival_${side}_rise] }
    }
    set capture ""
    set target [$end target_clk_path]
    if {$target ne "NULL" && $target ne ""} { set capture [expr {[$target arrival] * 1e9}] }
    set points {}
    if {$side eq "min"} {
        foreach point [$end points] {
            lappend points "[get_full_name [$point pin]]=[format %.4f [expr {[$point arrival] * 1e9}]]"
        }
    }
    puts $out [join [list [get_full_name [$end pin]] [format %.4f [expr {[$end slack] * 1e9}]] [$end check_role] \
        $start_name $launch [expr {$capture eq "" ? "" : [format %.4f $capture]}] \
        [format %.4f [expr {[$end check_crpr] * 1e9}]] [join $points " "]] \t]
}
close $out
puts "timing dump: [llength $ends] endpoints written"
