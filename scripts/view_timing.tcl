# Load-back of the netlist with one corner's SPEF

set top $::env(TOP)
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_verilog $::env(VIEW_NETLIST)
link_design $top
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# Sort the drivers without parasitics into open outputs, drivers of a net without loads, and the rest
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] || ![regexp {Found (\d+) partially unannotated} $text -> partial]} {
    puts "loadback: FAIL the annotation report did not read: $text"
    exit 1
}
set open 0
set unloaded 0
set missing {}
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        # An open pin gives the net NULL
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        puts "loadback: FAIL the annotation report names $name, which is no pin or port"
        continue
    }
    if {$net in {"" NULL}} {
        incr open
    } elseif {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]] && ![llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        incr unloaded
    } else {
        lappend missing $name
    }
}
puts "loadback: drivers without parasitics $unannotated: $open open outputs, $unloaded on nets without loads, [llength $missing] others; partly annotated $partial"
if {[llength $missing] || $partial} {
    puts "loadback: FAIL [llength $missing] loaded nets without parasitics and $partial partly annotated, such as [join [lrange $missing 0 4] {, }]"
}

# Time the design
puts "loadback: setup worst slack [format %.6f [worst_slack -max]] ns, hold worst slack [format %.6f [worst_slack -min]] ns"
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
puts "loadback: timing session done"
