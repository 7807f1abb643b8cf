# Scan-enable tree of a layout, timed with scan_en free

read_db $::env(LAYOUT_DB)
foreach lib [split $::env(CORNER_LIBS)] { read_liberty $lib }
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
read_spef $::env(LAYOUT_SPEF)

# Let scan_en switch, as it does between shift and capture, and take its delay from the port
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock [get_clocks clk_dsp] [get_ports scan_en]

# Time every scan-enable pin: the latest arrival after the port and the slowest edge
set settle [expr {double($::env(SETTLE_NS))}]
set slew_limit [expr {double($::env(SLEW_NS))}]
set pins [get_pins -hierarchical */SCE]
if {![llength $pins]} { puts "scan enable: FAIL no scan-enable pin found"; exit 1 }
set worst_arrival 0.0
set worst_arrival_pin ""
set worst_slew 0.0
set worst_slew_pin ""
set unreached 0
foreach pin $pins {
    set text ""
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp {r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} { incr unreached; continue }
    if {$late > $worst_arrival} { set worst_arrival $late; set worst_arrival_pin [get_full_name $pin] }
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} { set worst_slew $slew; set worst_slew_pin [get_full_name $pin] }
}
puts [format "scan enable: %d pins, latest %.3f ns after the port at %s, slowest edge %.3f ns at %s" \
    [llength $pins] $worst_arrival $worst_arrival_pin $worst_slew $worst_slew_pin]
set failed 0
if {$unreached} { puts "scan enable: FAIL $unreached pins have no arrival from scan_en"; set failed 1 }
if {$worst_arrival > $settle} { puts [format "scan enable: FAIL %s settles %.3f ns after the port, over %.3f" $worst_arrival_pin $worst_arrival $settle]; set failed 1 }
if {$worst_slew > $slew_limit} { puts [format "scan enable: FAIL %s has a %.3f ns edge, over %.3f" $worst_slew_pin $worst_slew $slew_limit]; set failed 1 }
if {$failed} { exit 1 }
puts "scan enable: PASS"
