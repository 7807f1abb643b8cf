# Clock arrival at every register and SRAM clock pin of a routed layout, at one corner

read_db $::env(VIEW_LAYOUT)
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# Write the rising-edge arrival at each clock pin, late and early, with the clock port's own for reference
set out [open $::env(VIEW_OUT) w]
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    foreach port [get_property $clock sources] {
        puts $out [format "port\t%s\t%s\t%.4f\t%.4f" $name [get_full_name $port] \
            [get_property $port arrival_max_rise] [get_property $port arrival_min_rise]]
    }
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set kind [expr {[string match RM_* [get_property [get_property $pin instance] ref_name]] ? "sram" : "register"}]
        puts $out [format "%s\t%s\t%s\t%.4f\t%.4f" $kind $name [get_full_name $pin] \
            [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
}
close $out
puts "clock insertion: written to $::env(VIEW_OUT)"
