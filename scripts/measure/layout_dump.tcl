# Instances and nets of a routed database

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
file mkdir $::env(DUMP_OUT)

# Write each instance with its master, place and area
set out [open [file join $::env(DUMP_OUT) instances.tsv] w]
puts $out "instance\tmaster\ttype\tstatus\tx_um\ty_um\tarea_um2\twidth_um\theight_um"
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set area [expr {[$master getWidth] * [$master getHeight] / ($micron * $micron)}]
    puts $out [join [list [$inst getName] [$master getName] [$master getType] [$inst getPlacementStatus] \
        [format %.3f [expr {$x / $micron}]] [format %.3f [expr {$y / $micron}]] [format %.4f $area] \
        [format %.3f [expr {[$master getWidth] / $micron}]] [format %.3f [expr {[$master getHeight] / $micron}]]] \t]
    incr count
}
close $out
puts "layout dump: $count instances"

# Write each net with its routed length and its pins, ports as PIN/name/direction
set out [open [file join $::env(DUMP_OUT) nets.tsv] w]
puts $out "net\tuse\twire_um\tpins"
set count 0
set routed 0
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] { lappend pins "PIN/[$bterm getName]/[$bterm getIoType]" }
    set wire [$net getWire]
    set length 0.0
    if {$wire ne "NULL"} {
        set length [expr {[$wire getLength] / $micron}]
        incr routed
    }
    puts $out [join [list [$net getName] [$net getSigType] [format %.3f $length] [join $pins " "]] \t]
    incr count
}
close $out
puts "layout dump: $count nets, $routed of them routed"
