# Endpoint slacks of a routed database

source flow/common.tcl
set out_dir $::env(ENDPOINT_OUT)
file mkdir $out_dir

# Take another Liberty set where one is given, else the flow's own
if {$::env(ENDPOINT_SLOW_LIBS) ne ""} {
    set slow_libs $::env(ENDPOINT_SLOW_LIBS)
    set fast_libs $::env(ENDPOINT_FAST_LIBS)
}
foreach corner {slow fast} {
    puts "endpoints: $corner Liberty [join [set ${corner}_libs] {, }]"
}

# Extract as the flow does, or read the SPEF of each corner
proc read_parasitics {} {
    set parasitics $::env(ENDPOINT_SPEF)
    if {$parasitics eq "extract"} {
        extract_wires $::out_dir/extracted.spef
        return
    }
    if {[llength $parasitics] != 2} { error "endpoints: ENDPOINT_SPEF must name the slow and the fast SPEF" }
    foreach corner {slow fast} spef $parasitics {
        if {![file exists $spef]} { error "endpoints: no SPEF $spef" }
        read_spef -corner $corner $spef
        puts "endpoints: $corner corner from $spef"
    }
}

# Load the database as the finishing stage does: constraints, then wires
read_libraries
read_db $::env(ENDPOINT_DB)
set ::clock_tree_built 1

# Read the wires ahead of the constraints too where asked, as the sign-off does. The port budgets take the
# clock arrivals of the moment the constraints are read
set spef_first [expr {[info exists ::env(ENDPOINT_SPEF_FIRST)] && $::env(ENDPOINT_SPEF_FIRST) eq "1"}]
if {$spef_first} {
    if {$::env(ENDPOINT_SPEF) eq "extract"} { error "endpoints: the flow's extraction follows the constraints" }
    read_parasitics
}
read_constraints
set_wire_values
puts "endpoints: $::env(ENDPOINT_DB) with $::env(SDC_FILE)[expr {$spef_first ? ", wires read first" : ""}]"
read_parasitics
report_parasitic_annotation

# Name the register that each port budget counts from, as the constraints resolved it
write_sdc $out_dir/effective.sdc
set references {}
set channel [open $out_dir/effective.sdc]
foreach line [split [read $channel] \n] {
    if {[regexp {\-clock \[get_clocks \{?([^\]\}]+)\}?\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
        lappend references "$clock $pin"
    }
}
close $channel
puts "endpoints: port budgets count from [join [lsort -unique $references] {, }]"

# Write the worst path to every endpoint, one line each
proc write_ends {delay corner file} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000000 -endpoint_path_count 1]
    set channel [open $file w]
    puts $channel "endpoint\tslack_ns\tcheck\tclock"
    set count 0
    set worst ""
    foreach path $paths {
        if {[$path is_unconstrained]} continue
        set slack [expr {[$path slack] * 1e9}]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        set clock [$path target_clk]
        puts $channel [join [list [get_full_name [$path pin]] [format %.6f $slack] [$path check_role] \
            [expr {$clock in {"" NULL} ? "" : [get_name $clock]}]] \t]
        incr count
    }
    close $channel
    if {!$count} { error "endpoints: no constrained $delay path" }
    puts [format "endpoints: %d %s ends at the %s corner, worst slack %.4f ns, in %s" $count $delay $corner $worst $file]
}

# Time setup at the slow corner and hold at the fast one
write_ends max slow $out_dir/setup_slow.tsv
write_ends min fast $out_dir/hold_fast.tsv
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# Report one output's setup path in full, then again with its budget counted from another register
if {[info exists ::env(ENDPOINT_PATH)] && $::env(ENDPOINT_PATH) ne ""} {
    set port [get_ports $::env(ENDPOINT_PATH)]
    report_checks -to $port -path_delay max -corner slow -format full_clock_expanded -digits 4 > $out_dir/path.rpt
    lassign $::env(ENDPOINT_REFERENCE) clock pin budget
    set_output_delay $budget -clock [get_clocks $clock] -max -reference_pin [get_pins $pin] $port
    report_checks -to $port -path_delay max -corner slow -format full_clock_expanded -digits 4 >> $out_dir/path.rpt
    puts "endpoints: paths to $::env(ENDPOINT_PATH) in $out_dir/path.rpt, the second with the budget from $pin"
}
puts "endpoints: done"
