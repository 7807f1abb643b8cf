# Worst paths of a layout at one corner

# Read a database, or a DEF with its LEFs
if {[string match *.def $::env(LAYOUT_DB)]} {
    foreach lef [split $::env(LAYOUT_LEFS)] { read_lef $lef }
    read_def $::env(LAYOUT_DB)
} else {
    read_db $::env(LAYOUT_DB)
}
foreach lib [split $::env(CORNER_LIBS)] { read_liberty $lib }
if {$::env(LAYER_RC) ne ""} {
    source $::env(LAYER_RC)
    puts "worst paths: layer RC from $::env(LAYER_RC)"
}

# Read the SPEF before the constraints as well, because they take the port budgets from clock arrivals
read_spef $::env(LAYOUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
read_spef $::env(LAYOUT_SPEF)

# Count the drivers that the SPEF leaves without parasitics, and those of them that drive a load
report_parasitic_annotation > $::env(PATHS_OUT).annotation
with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
set connected 0
foreach line [split $listing \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {![llength $pin]} { error "worst paths: the annotation report names $name, which is no pin" }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        incr connected
        if {$connected <= 5} { puts "worst paths: no parasitics on [get_full_name $net]" }
    }
}
puts "worst paths: $connected connected drivers without parasitics"

# Write the worst path to each endpoint, a few per path group, in slack order
set count $::env(PATH_COUNT)
report_checks -path_delay $::env(PATH_SIDE) -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
    -format full -fields {input_pin} -digits 4 -no_line_splits > $::env(PATHS_OUT)
puts "worst paths: $::env(PATH_SIDE) paths written to $::env(PATHS_OUT)"
