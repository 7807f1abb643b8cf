# Release 1.3 merge flag on the spares

set ::renamed {}

# Route the change below Metal4, so that Metal4, Metal5 and TopMetal1 hold
set ::meco_layers Metal1-Metal3
set ::meco_ends {}
set flag_name {u_apb.retune_merged$_DFF_PP0_}

# Registers that the change reads
set rt_valid [register {u_pred.rt_valid$_DFF_PP0_}]
set rt_high [register {u_pred.rt_data[23]$_DFF_PP0_}]
set rt_low [register {u_pred.rt_data[22]$_DFF_PP0_}]
set retuned {}
for {set source 0} {$source < 4} {incr source} {
    lappend retuned [register "u_pred.acc_retuned\[$source\]\$_DFF_PP0_"]
}
set slot_error [register {u_apb.slot_error$_DFF_PP0_}]
set capt_done [register {u_apb.capt_done$_DFF_PP0_}]
set wdata [register {u_apb.cmd_wdata[10]$_DFF_P_}]
set cmd_write [register {u_apb.cmd_write$_DFF_P_}]
set state {}
for {set bit 0} {$bit < 3} {incr bit} { lappend state [register "u_apb.dstate\[$bit\]\$_DFFE_PP0P_"] }
set rdata [register {u_apb.rdata_hold[10]$_DFFE_PP_}]

# Find the STATUS select: the net that gates capt_done into the read data through a nand2
set select ""
foreach iterm [[pin_net $capt_done Q] getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_nand2_* [[$inst getMaster] getName]]} continue
    foreach other {A B} {
        if {[[$iterm getMTerm] getName] ne $other} { set select [pin_net $inst $other] }
    }
}
if {$select eq ""} { fail "no nand2 gates capt_done into the read data" }
puts "meco: STATUS select is net [$select getName]"

# Find the rest of the STATUS write strobe from slot_error's clear: an a21o whose A2 is a nand3b of
# the select (inverted, on A_N), the strobe (B) and the write data bit (C)
set next_gate [[driver [pin_net $slot_error D]] getInst]
if {![string match sg13g2_a21o_* [[$next_gate getMaster] getName]]} { fail "slot_error's next state is no a21o" }
set clear_gate [[driver [pin_net $next_gate A2]] getInst]
if {![string match sg13g2_nand3b_* [[$clear_gate getMaster] getName]]} { fail "slot_error's clear is no nand3b" }
set strobe [pin_net $clear_gate B]
puts "meco: STATUS write strobe is net [$strobe getName]"

# Set pulse in u_pred: a retune of a source that this frame already holds
set pred [midpoint $rt_valid {*}$retuned]
set low_pair [gate sg13g2_mux2_1 $pred meco_held_low \
    [list A0 [pin_net [lindex $retuned 0] Q] A1 [pin_net [lindex $retuned 1] Q] S [pin_net $rt_low Q]] X]
set high_pair [gate sg13g2_mux2_1 $pred meco_held_high \
    [list A0 [pin_net [lindex $retuned 2] Q] A1 [pin_net [lindex $retuned 3] Q] S [pin_net $rt_low Q]] X]
set held [gate sg13g2_mux2_1 $pred meco_held [list A0 $low_pair A1 $high_pair S [pin_net $rt_high Q]] X]
set merge_n [gate sg13g2_nand2_1 $pred meco_merge_n [list A [pin_net $rt_valid Q] B $held] Y]
set merge [gate sg13g2_inv_1 $pred meco_merge [list A $merge_n] Y]
set merge_far [gate sg13g2_buf_2 $pred retune_merged_set [list A $merge] X]

# Flag in u_apb: set wins over a clear by a STATUS write of 1 to bit 10
set apb [centre $slot_error]
set flag ""
foreach candidate {1 2 3 4} {
    set flop [take_spare sg13g2_sdfrbpq_1 $apb]
    if {[scan_root_clock [$flop findITerm CLK]] eq "clk_dsp"} { set flag $flop; break }
    $flop setDoNotTouch 1
}
if {$flag eq ""} { fail "no free clk_dsp spare flop near STATUS" }
if {[pin_net $flag RESET_B] ne [pin_net $slot_error RESET_B]} {
    puts "meco: [$flag getName] takes reset net [[pin_net $flag RESET_B] getName], slot_error [[pin_net $slot_error RESET_B] getName]"
}
set spare_name [$flag getName]
$flag rename $flag_name
dict set ::renamed $flag_name $spare_name
puts "meco: $spare_name renamed $flag_name"
set flag_q [pin_net $flag Q]
set keep_n [gate sg13g2_nand3_1 $apb meco_keep_n [list A $select B $strobe C [pin_net $wdata Q]] Y]
set flag_next [gate sg13g2_a21o_1 $apb meco_flag_next [list A1 $flag_q A2 $keep_n B1 $merge_far] X]
wire $flag D $flag_next
dict set ::meco_ends "$flag_name/D" 1

# Read-back: OR the flag into STATUS bit 10 while a STATUS read executes
set read [centre $rdata]
set idle_high [gate sg13g2_nor2_1 $read meco_state_low \
    [list A [pin_net [lindex $state 2] Q] B [pin_net [lindex $state 1] Q]] Y]
set state0_n [gate sg13g2_inv_1 $read meco_state0_n [list A [pin_net [lindex $state 0] Q]] Y]
set exec_read [gate sg13g2_nor2_1 $read meco_exec_read [list A [pin_net $cmd_write Q] B $state0_n] Y]
set show_n [gate sg13g2_nand3_1 $read meco_show_n [list A $select B $idle_high C $exec_read] Y]
set show [gate sg13g2_inv_1 $read meco_show [list A $show_n] Y]
set old_data [pin_net $rdata D]
set new_data [gate sg13g2_a21o_1 $read meco_rdata_10 [list A1 $flag_q A2 $show B1 $old_data] X]
wire $rdata D $new_data
dict set ::meco_ends {u_apb.rdata_hold[10]$_DFFE_PP_/D} 1
