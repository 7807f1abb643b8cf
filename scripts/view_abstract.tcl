# Load-back of the abstract with one timing model

set top $::env(TOP)
read_lef $::env(VIEW_TECH_LEF)
read_lef $::env(VIEW_LEF)
read_liberty $::env(VIEW_LIB)

proc fault {message} { puts "loadback: FAIL $message" }

# Report the outline and pins of the abstract
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    fault "the LEF has no macro $top"
    exit 1
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "loadback: LEF %s, class %s, size %.3f by %.3f um" $top [$master getType] \
    [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]]
set lef_pins {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        set layers {}
        set shapes 0
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                incr shapes
                dict set layers [[$box getTechLayer] getName] 1
            }
        }
        puts "loadback: LEF supply pin $name, [$mterm getSigType], $shapes shapes on [join [dict keys $layers] {, }]"
        if {[dict keys $layers] ne "TopMetal2" || !$shapes} { fault "supply pin $name is not on TopMetal2 alone" }
        continue
    }
    dict set lef_pins $name [string tolower [$mterm getIoType]]
}
foreach net {VDD VSS} {
    if {[$master findMTerm $net] eq "NULL"} { fault "the LEF has no supply pin $net" }
}

# Report the pins of the timing model and hold them against the abstract's
set cells [get_lib_cells -quiet */$top]
if {[llength $cells] != 1} {
    fault "the Liberty holds [llength $cells] cells named $top"
    exit 1
}
set cell [lindex $cells 0]
puts [format "loadback: Liberty %s, area %.1f um2 against the outline's %.1f" [get_full_name $cell] [get_property $cell area] \
    [expr {[$master getWidth] * double([$master getHeight]) / $units / $units}]]
set lib_pins {}
set clocks {}
foreach port [get_lib_pins -quiet */$top/*] {
    dict set lib_pins [get_property $port name] [get_property $port direction]
    if {[get_property $port is_clock]} { lappend clocks [get_property $port name] }
}
puts "loadback: LEF signal pins [dict size $lef_pins], Liberty pins [dict size $lib_pins], Liberty clock pins [lsort $clocks]"
dict for {name direction} $lef_pins {
    if {![dict exists $lib_pins $name]} {
        fault "pin $name of the LEF is missing from the Liberty"
    } elseif {[dict get $lib_pins $name] ne $direction} {
        fault "pin $name is $direction in the LEF, [dict get $lib_pins $name] in the Liberty"
    }
}
dict for {name direction} $lib_pins {
    if {![dict exists $lef_pins $name]} { fault "pin $name of the Liberty is missing from the LEF" }
}
with_output_to_variable text { report_lib_cell $top }
foreach {net kind} {VDD power VSS ground} {
    if {![regexp -line "^ $net $kind\$" $text]} { fault "the Liberty has no $kind pin $net" }
}
puts "loadback: abstract session done"
