# Port timing of the block, from its timing model or from the routed netlist

set top $::env(TOP)
if {$::env(VIEW_FROM) eq "model"} {
    read_liberty $::env(VIEW_LIB)
    read_verilog $::env(VIEW_WRAPPER)
    link_design ${top}_model
} else {
    foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
    read_verilog $::env(VIEW_NETLIST)
    link_design $top
}
read_sdc $::env(VIEW_SDC)
if {$::env(VIEW_FROM) ne "model"} { read_spef $::env(VIEW_SPEF) }

# Measure without clock uncertainty, which the top's constraints add to the model's arcs
set_clock_uncertainty 0 [all_clocks]

set out [open $::env(VIEW_OUT) w]

# Take the worst path on which one clock launches and captures, leaving out bounded crossings
proc worst_path {side args} {
    foreach path [find_timing_paths {*}$args -path_delay $side -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
        set launch [get_property $path startpoint_clock]
        set capture [get_property $path endpoint_clock]
        if {$launch ne "" && $launch ne "NULL" && [get_full_name $launch] eq [get_full_name $capture]} { return $path }
    }
    return ""
}

proc measure {out condition} {
    # Setup at each input, counted from a clock edge at the clock port: data delay from the port less the capture margin
    foreach port [get_ports -quiet $::env(VIEW_INPUTS)] {
        set name [get_full_name $port]
        set path [worst_path max -from $port]
        if {$path eq ""} {
            puts $out "none\t$condition\t$name"
            puts $out "nohold\t$condition\t$name"
            continue
        }
        set clock [get_property $path endpoint_clock]
        set port_arrival [get_property [lindex [get_property $path points] 0] arrival]
        set setup [expr {[get_property $clock period] - [get_property $path slack] - $port_arrival}]
        puts $out [format "setup\t%s\t%s\t%s\t%.4f\t%s" $condition $name [get_full_name $clock] $setup \
            [get_full_name [get_property $path endpoint]]]

        # Hold is the earliest data change after the clock edge that the first register still holds against
        set path [worst_path min -from $port]
        if {$path eq ""} {
            puts $out "nohold\t$condition\t$name"
            continue
        }
        set port_arrival [get_property [lindex [get_property $path points] 0] arrival]
        set hold [expr {$port_arrival - [get_property $path slack]}]
        puts $out [format "hold\t%s\t%s\t%s\t%.4f\t%s" $condition $name [get_full_name [get_property $path endpoint_clock]] \
            $hold [get_full_name [get_property $path endpoint]]]
    }

    # Clock to output, counted from the launching edge at the clock port
    foreach port [get_ports -quiet $::env(VIEW_OUTPUTS)] {
        set name [get_full_name $port]
        set path [worst_path max -to $port]
        if {$path eq ""} {
            puts $out "none\t$condition\t$name"
            puts $out "nohold\t$condition\t$name"
            continue
        }
        set clock [get_property $path startpoint_clock]
        puts $out [format "output\t%s\t%s\t%s\t%.4f\t%s" $condition $name [get_full_name $clock] [get_property $path arrival] \
            [get_full_name [get_property $path startpoint]]]

        # Take the earliest clock to output as well
        set path [worst_path min -to $port]
        if {$path eq ""} {
            puts $out "nohold\t$condition\t$name"
            continue
        }
        puts $out [format "output_min\t%s\t%s\t%s\t%.4f\t%s" $condition $name [get_full_name [get_property $path startpoint_clock]] \
            [get_property $path arrival] [get_full_name [get_property $path startpoint]]]
    }
}

# Measure with ideal port transitions and the SDC's output load
measure $out sdc

# List the ports that any check reaches
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $side $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1]
    puts $out "port\t$name\t$direction\t[llength $paths]"
}

# Count the checks within the block
if {$::env(VIEW_FROM) ne "model"} {
    puts $out "inside\tregister data pins\t[llength [all_registers -data_pins]]"
    puts $out "inside\tasynchronous set and clear pins\t[llength [all_registers -async_pins]]"
    puts $out "inside\tclock gates\t[llength [get_cells -quiet -hierarchical -filter {ref_name =~ sg13g2_*lgcp*}]]"
    puts $out "inside\tSRAMs\t[llength [get_cells -quiet -hierarchical -filter {ref_name =~ RM_*}]]"
    foreach group [sta::path_group_names] {
        if {$group eq "unconstrained"} continue
        set paths [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
        set worst [expr {[llength $paths] ? [format %.4f [get_property [lindex $paths 0] slack]] : "none"}]
        puts $out "group\t$group\t[llength $paths]\t$worst"
    }
}

# Measure again away from the first entries of the model's tables
set_input_transition 0.2 [all_inputs]
set_load 0.1 [all_outputs]
measure $out loaded
close $out
puts "ports: written to $::env(VIEW_OUT)"
