# Outline and utilization of a layout database

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

# Sum cell and macro areas, leaving out fill and decap
set cell_area 0.0
set macro_area 0.0
set cells 0
set fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / ($units * $units)}]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *decap* [$master getName]]} {
        incr fill
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

set out [open $::env(OUTLINE_OUT) w]
puts $out "{"
foreach {name box} [list die $die core $core] {
    puts $out "  \"${name}_um\": \[[expr {[$box xMin] / $units}], [expr {[$box yMin] / $units}], [expr {[$box xMax] / $units}], [expr {[$box yMax] / $units}]\],"
}
puts $out "  \"cells\": $cells,"
puts $out "  \"fill_cells\": $fill,"
puts $out "  \"cell_area_um2\": $cell_area,"
puts $out "  \"macro_area_um2\": $macro_area"
puts $out "}"
close $out
puts "outline: $::env(OUTLINE_OUT) written from $::env(LAYOUT_DB)"
