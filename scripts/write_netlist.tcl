# Verilog netlist of a layout database

read_db $::env(LAYOUT_DB)
write_verilog $::env(NETLIST_OUT)
puts "netlist: $::env(NETLIST_OUT) written from $::env(LAYOUT_DB)"
