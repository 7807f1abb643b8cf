# Limit count refusing a planted violation

source flow/common.tcl
load_stage 4_place
estimate_parasitics -placement

# Count the violations as they stand, then plant a capacitance limit that every driven net breaks
set standing [limit_violations]
puts "limit count: $standing violations off the clock network as placed"
set_max_capacitance 0.0001 [current_design]
set planted [limit_violations]
puts "limit count: $planted violations with a capacitance limit of 0.1 fF"
if {$planted <= $standing} {
    puts "limit count: FAIL, the planted violations were not counted"
    exit 1
}
puts "limit count: the planted violations were counted"
