# Load-back of the netlist with supply pins

set top $::env(TOP)
foreach lef $::env(VIEW_LEFS) { read_lef $lef }
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_verilog $::env(VIEW_NETLIST)
link_design $top

# Count the instances and every supply pin left open or off the two supply nets
set block [ord::get_db_block]
set instances 0
set open 0
set stray {}
foreach inst [$block getInsts] {
    incr instances
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            incr open
        } elseif {[$net getName] ni {VDD VSS}} {
            dict incr stray [$net getName]
        }
    }
}
puts "loadback: netlist with supply pins: $instances instances, $open supply pins open, [dict size $stray] other supply nets"
if {$open || [dict size $stray]} { puts "loadback: FAIL supply pins open or on other nets: [dict keys $stray]" }
foreach net {VDD VSS} {
    set found [$block findNet $net]
    if {$found eq "NULL" || ![llength [$found getBTerms]]} { puts "loadback: FAIL no supply port $net" }
}
puts "loadback: netlist session done"
