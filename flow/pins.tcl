# Pauridia-SPC pin placement

source flow/common.tcl
load_stage 1_floorplan
set block [ord::get_db_block]

# Expand a pattern list into port names, buses from the top bit down
proc ports_of {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
            if {[string match $pattern $name] && $name ni $names} {
                regexp {^(.*?)(?:\[(\d+)\])?$} $name -> base bit
                lappend matched [list $base [expr {$bit eq "" ? 0 : $bit}] $name]
            }
        }
        if {![llength $matched]} { fail "pin pattern $pattern matches no port" }
        foreach item [lsort -index 0 [lsort -integer -decreasing -index 1 $matched]] { lappend names [lindex $item 2] }
    }
    return $names
}

# Spread pins evenly over a window of one edge
proc spread {names edge from to} {
    set count [llength $names]
    set step [expr {($to - $from) / double($count)}]
    set die [[ord::get_db_block] getDieArea]
    set i 0
    foreach name $names {
        set along [expr {$from + ($i + 0.5) * $step}]
        switch $edge {
            west  { set layer $::pin_layer_horizontal; set location [list 0 $along] }
            east  { set layer $::pin_layer_horizontal; set location [list [um [$die xMax]] $along] }
            south { set layer $::pin_layer_vertical; set location [list $along 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr i
    }
    puts [format "pins: %d on the %s edge from %.1f to %.1f um" $count $edge $from $to]
}

# Find the windows between the macro rows and between the south macros
set core [$block getCoreArea]
set north_bottom [um [$core yMax]]
foreach pattern $macros_north {
    set north_bottom [expr {min($north_bottom, [um [[[find_macros $pattern] getBBox] yMin]])}]
}
lassign $macros_south west east
set south_west [[find_macros $west] getBBox]
set south_east [[find_macros $east] getBBox]
set keep [expr {2.0 * $macro_halo}]
set side_low [expr {max([um [$south_west yMax]], [um [$south_east yMax]]) + $keep}]
set side_high [expr {$north_bottom - $keep}]
set middle [expr {($side_low + $side_high) / 2.0}]
set south_low [expr {[um [$south_west xMax]] + $keep}]
set south_high [expr {[um [$south_east xMin]] - $keep}]

# West and east edges, listed from the north
spread [ports_of $pins_west_upper] west $side_high $middle
spread [ports_of $pins_west_lower] west $middle $side_low
spread [ports_of $pins_east_upper] east $side_high $middle
spread [ports_of $pins_east_lower] east $middle $side_low

# South edge between the south macros, listed from the west
spread [ports_of $pins_south_middle] south $south_low $south_high

# Check that every signal port is placed
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
        fail "port [$bterm getName] has no place in the pin order"
    }
}

save_stage 2_pins
