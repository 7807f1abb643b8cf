# Pauridia-SPC metal-only ECO

source flow/common.tcl
source flow/scan.tcl
set eco_dir $::env(ECO_DIR)
set meco_dir $::env(MECO_DIR)
set kit_dir $::env(KIT_ECO_DIR)
set reports $meco_dir/reports
file mkdir $reports

# Take the updated technology LEF, extraction rules and layer RC, as the kit-update ECO does
set tech_lef $kit_dir/[file tail $tech_lef]
set rcx_rules $kit_dir/[file tail $rcx_rules]
proc set_wire_values {} { source $::kit_dir/setRC.tcl }
read_libraries
set layer_capacitance {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        dict set layer_capacitance [$layer getName] [list [$layer getCapacitance] [$layer getEdgeCapacitance]]
    }
}
read_db $eco_dir/7_finish.odb
foreach layer [[ord::get_db_tech] getLayers] {
    if {[dict exists $layer_capacitance [$layer getName]]} {
        lassign [dict get $layer_capacitance [$layer getName]] area edge
        $layer setCapacitance $area
        $layer setEdgeCapacitance $edge
    }
}
set ::clock_tree_built 1
read_constraints
set_wire_values
set_routing_layers -signal $signal_layers -clock $signal_layers
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} { source $::env(FLOW_HOOKS) }
set block [ord::get_db_block]

# Record every cell's master, place and orientation, which no step below may change
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
}
puts "meco: [dict size $start] cells in the kit-update database"

# Spares and nets
set ::taken {}
set ::touched {}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc register {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { fail "register $name is not in the database" }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { fail "[$inst getName]/$pin is open" }
    return $net
}

proc driver {net} {
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL"} { fail "net [$net getName] has no driving cell" }
    return $iterm
}

# A spare is free while every input but its clock, reset and scan pins sits on its group's tie net
proc spare_free {inst} {
    regexp {^(spare_[0-9]+)_} [$inst getName] -> group
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK RESET_B SCE SCD}} {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "${group}_low"} { return 0 }
        }
    }
    return 1
}

# Take the free spare of a master nearest to a point
proc take_spare {master point} {
    lassign $point x y
    set best ""
    set best_distance 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
        if {[dict exists $::taken [$inst getName]] || ![spare_free $inst]} continue
        lassign [centre $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { fail "no free spare $master is left" }
    dict set ::taken [$best getName] $best
    $best setDoNotTouch 0
    puts [format "meco: %s (%s) taken, %.1f um from its target" [$best getName] $master [um $best_distance]]
    return $best
}

# Move a pin onto a net; both the net it left and the one it joins are rerouted
proc wire {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
    dict set ::touched [$net getName] 1
}

# A new net on a spare's output
proc output_net {inst pin name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    [$inst findITerm $pin] connect $net
    $net setDoNotTouch 1
    dict set ::touched $name 1
    return $net
}

# A spare gate: its inputs onto nets, its output onto a new net
proc gate {master point name inputs output} {
    set inst [take_spare $master $point]
    foreach {pin net} $inputs { wire $inst $pin $net }
    return [output_net $inst $output $name]
}

proc midpoint {args} {
    set sx 0
    set sy 0
    foreach inst $args {
        lassign [centre $inst] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    list [expr {$sx / [llength $args]}] [expr {$sy / [llength $args]}]
}

# Map the change onto the spares, and hold the spares that it used. The change script fills ::renamed
# (new name to spare name) for each spare that it renames and ::meco_ends with the endpoints to report,
# and may limit the routing to ::meco_layers
set ::renamed {}
set ::meco_ends {}
source $::env(MECO_CHANGE)
dict for {name inst} $::taken { $inst setDoNotTouch 1 }

# Time the edits on the updated kit's estimates
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Route only the nets that the change touched, with their guides on the layers that the change allows
set changed_layers [expr {[info exists ::meco_layers] ? $::meco_layers : $signal_layers}]
global_route -start_incremental
set dropped 0
foreach name [dict keys $::touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr dropped
    }
}
puts "meco: wires of $dropped touched nets dropped, [dict size $::touched] nets to route"
set_routing_layers -signal $changed_layers
global_route -end_incremental

# Give the detailed router every layer, because with fewer it strips the upper wires of untouched nets
set_routing_layers -signal $signal_layers
lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $reports/route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $reports/antenna.rpt]
set violations 0
if {[file exists $reports/route_drc.rpt]} {
    set channel [open $reports/route_drc.rpt]
    set violations [regexp -all -line {^violation type:} [read $channel]]
    close $channel
}
puts "meco: $violations routing violations and $antennas antenna nets left"

# Stop on any cell that was added, removed, resized, moved or turned
set changes 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
    if {![dict exists $start $name] && ![dict exists $::renamed $name]} {
        puts "meco: [$inst getName] was added"
        incr changes
        continue
    }
    set was [expr {[dict exists $::renamed $name] ? [dict get $::renamed $name] : $name}]
    if {[dict get $start $was] ne $now} {
        puts "meco: $name changed from [dict get $start $was] to $now"
        incr changes
    }
}
if {[llength [$block getInsts]] != [dict size $start]} {
    puts "meco: [llength [$block getInsts]] cells, [dict size $start] at the start"
    incr changes
}
if {$changes} { fail "$changes cells changed, so the base layers did not hold" }
puts "meco: every cell kept its master, place and orientation"

write_db $meco_dir/7_finish.odb
write_def $meco_dir/7_finish.def
if {$violations || $antennas} { fail "routing left $violations violations and $antennas antenna nets" }

# Time the extracted layout at both corners
extract_wires $meco_dir/7_finish.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_checks -path_delay max -corner slow -group_path_count 20 -format full -digits 3 > $reports/meco_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full -digits 3 > $reports/meco_hold_paths.rpt
foreach name [dict keys $::meco_ends] {
    report_checks -path_delay max -corner slow -to $name -format full -digits 3 >> $reports/meco_change_setup.rpt
    report_checks -path_delay min -corner fast -to $name -format full -digits 3 >> $reports/meco_change_hold.rpt
    puts [format "meco: %s setup %.3f ns, hold %.3f ns" $name \
        [get_property [get_pins $name] slack_max] [get_property [get_pins $name] slack_min]]
}
puts "meco: done"
