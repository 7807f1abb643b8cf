# Pauridia-SPC floorplan

source flow/common.tcl

# Read the netlist
read_libraries
read_verilog $::env(NETLIST)
link_design $top
read_constraints
set_wire_values
set block [ord::get_db_block]
set db [ord::get_db]

# Sum the cell area, every flop at the scan flop's size
set scan_master [$db findMaster $scan_flop]
set scan_area [expr {[um [$scan_master getWidth]] * [um [$scan_master getHeight]]}]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[is_flop $master]} {
        set cell_area [expr {$cell_area + $scan_area}]
        incr flops
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "cell area %.0f um2 (%d flops as %s), macro area %.0f um2" $cell_area $flops $scan_flop $macro_area]

# Take the fixed outline, and report the utilization it gives
set site [[$scan_master getLib] findSite CoreSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set mx $core_margin_x
set my $core_margin_y
set rows $core_rows
set sites $core_sites
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set die_height [expr {$core_height + 2.0 * $my}]
set die_width [expr {$core_width + 2.0 * $mx}]
if {($cell_area + $macro_area) / ($core_width * $core_height) > $target_utilization} {
    fail [format "the cells fill %.1f%% of the fixed core, more than the target utilization" \
        [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
}
set core_lx $mx
set core_ly $my
set core_ux [expr {$mx + $core_width}]
set core_uy [expr {$my + $core_height}]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um, %d rows of %d sites, utilization %.1f%%" \
    $die_width $die_height $core_width $core_height $rows $sites \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy] -site CoreSite
set core [$block getCoreArea]
if {[$core xMin] != [dbu $core_lx] || [$core yMin] != [dbu $core_ly] || [$core xMax] != [dbu $core_ux] || [$core yMax] != [dbu $core_uy]} {
    fail "the core was snapped away from the sites and rows"
}

# Make tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $signal_layers

# Place the north row flush with the core top, centred, pins facing south
set row_width [expr {-$macro_channel}]
foreach pattern $macros_north {
    foreach inst [find_macros $pattern] {
        set row_width [expr {$row_width + [um [[$inst getMaster] getWidth]] + $macro_channel}]
    }
}
set snap [expr {$track_pitch_x}]
set x [expr {$core_lx + floor((($core_width - $row_width) / 2.0) / $snap) * $snap}]
set placed {}
foreach pattern $macros_north {
    set inst [find_macros $pattern]
    if {[llength $inst] != 1} { fail "macro $pattern matches [llength $inst] instances" }
    set height [um [[$inst getMaster] getHeight]]
    place_macro -macro_name [$inst getName] -location [list $x [expr {$core_uy - $height}]] -orientation $orient_north -exact
    lappend placed $inst
    set x [expr {$x + [um [[$inst getMaster] getWidth]] + $macro_channel}]
}

# Place the south row in the core's corners, pins facing north
lassign $macros_south west east
set inst [find_macros $west]
if {[llength $inst] != 1} { fail "macro $west matches [llength $inst] instances" }
place_macro -macro_name [$inst getName] -location [list $core_lx $core_ly] -orientation $orient_south -exact
lappend placed $inst
set inst [find_macros $east]
if {[llength $inst] != 1} { fail "macro $east matches [llength $inst] instances" }
set width [um [[$inst getMaster] getWidth]]
set x [expr {$core_lx + floor(($core_width - $width) / $snap) * $snap}]
place_macro -macro_name [$inst getName] -location [list $x $core_ly] -orientation $orient_south -exact
lappend placed $inst

# Check every macro: inside the core, on the manufacturing grid, apart from the others by its halos
set grid [[ord::get_db_tech] getManufacturingGrid]
set all_macros {}
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend all_macros $inst } }
if {[llength $all_macros] != [llength $placed]} { fail "[llength $all_macros] macros in the netlist, [llength $placed] placed" }
foreach inst $placed {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "[$inst getName] lies outside the core"
    }
    lassign [$inst getOrigin] ox oy
    if {$ox % $grid || $oy % $grid} { fail "[$inst getName] is off the manufacturing grid" }
    $inst setPlacementStatus FIRM
}
set halo [dbu $macro_halo]
foreach a $placed {
    foreach b $placed {
        if {$a eq $b} continue
        set ba [$a getBBox]
        set bb [$b getBBox]
        if {[$ba xMin] - $halo < [$bb xMax] && [$bb xMin] < [$ba xMax] + $halo &&
            [$ba yMin] - $halo < [$bb yMax] && [$bb yMin] < [$ba yMax] + $halo} {
            fail "[$a getName] and [$b getName] overlap within their halos"
        }
    }
}

# Keep cells out of each halo, and steer them out of the channels between north macros
foreach inst $placed {
    set box [$inst getBBox]
    set x1 [expr {max([$box xMin] - $halo, [$core xMin])}]
    set y1 [expr {max([$box yMin] - $halo, [$core yMin])}]
    set x2 [expr {min([$box xMax] + $halo, [$core xMax])}]
    set y2 [expr {min([$box yMax] + $halo, [$core yMax])}]
    odb::dbBlockage_create $block $x1 $y1 $x2 $y2
    odb::dbBox_create $inst $halo $halo $halo $halo
}
set north [lrange $placed 0 [expr {[llength $macros_north] - 1}]]
foreach left [lrange $north 0 end-1] right [lrange $north 1 end] {
    set lb [$left getBBox]
    set rb [$right getBBox]
    set channel [odb::dbBlockage_create $block [expr {[$lb xMax] + $halo}] [$lb yMin] [expr {[$rb xMin] - $halo}] [$lb yMax]]
    $channel setSoft
}

# Remove rows under the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Swap the flops for scan flops before the grid is built
source flow/scan.tcl
scan_swap_flops
scan_release_outputs

save_stage 1_floorplan
