# Clock arrivals behind the port budgets

foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_verilog $::env(VIEW_NETLIST)
link_design $::env(TOP)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# Write the reference register of each clock and its rising clock arrival, early and late
set out [open $::env(VIEW_OUT) w]
foreach clock $::env(VIEW_CLOCKS) {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        puts "plain sdc: FAIL $clock has no reference register, so its clock tree is not propagated"
        exit 1
    }
    set pin [lindex $words [expr {$at + 1}]]
    set name [get_full_name $pin]
    sta::redirect_string_begin
    report_arrival -digits 6 $pin
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        puts "plain sdc: FAIL cannot read the arrival of $clock at $name: $text"
        exit 1
    }
    puts $out "$clock\t$name\t$early\t$late"
    puts "plain sdc: $clock at $name, early $early ns, late $late ns"
}
close $out
puts "plain sdc: arrivals written to $::env(VIEW_OUT)"
