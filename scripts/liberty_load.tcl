# Load and delay of one gate under one Liberty file

set out_dir $::env(LOAD_OUT)
set netlist [file join $out_dir load.v]
set channel [open $netlist w]
puts $channel "module load_test (a, b, y);
  input a, b;
  output y;
  wire n1;
  sg13g2_nand2_1 u1 (.A(a), .B(b), .Y(n1));
  sg13g2_xnor2_1 u2 (.A(n1), .B(b), .Y(y));
endmodule"
close $channel

read_liberty $::env(LOAD_LIBERTY)
read_verilog $netlist
link_design load_test
create_clock -name clock -period 5
set_input_delay 0 -clock clock [get_ports {a b}]
set_output_delay 0 -clock clock [get_ports y]

# Report the pin load that the timer takes, and the gate's falling delay into it
sta::redirect_string_begin
report_net -digits 5 n1
set text [sta::redirect_string_end]
if {![regexp {u2/A input \(sg13g2_xnor2_1\) ([0-9.]+)-?([0-9.]*)} $text -> low high]} {
    puts "liberty load: FAIL cannot read the load of n1: $text"
    exit 1
}
if {$high eq ""} { set high $low }
# Time the design before asking for an arrival, since this OpenSTA crashes on a property of an untimed pin
sta::redirect_string_begin
report_checks -path_delay max -fall_through [get_pins u1/Y]
sta::redirect_string_end
set delay [get_property [get_pins u1/Y] arrival_max_fall]
if {$delay eq ""} {
    puts "liberty load: FAIL no falling arrival at u1/Y"
    exit 1
}
puts [format "liberty load: %s, sg13g2_xnor2_1/A %.5f to %.5f pF, sg13g2_nand2_1 falls into it in %.4f ns" \
    $::env(LOAD_LIBERTY) $low $high $delay]
