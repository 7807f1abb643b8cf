# Setup path to one output in the sign-off's own database and timer

foreach lib $::env(ENDPOINT_LIBS) { read_liberty $lib }
read_db $::env(ENDPOINT_DB)

# Read the SPEF before the constraints as well, because the port budgets take the clock arrivals of that moment
read_spef $::env(ENDPOINT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(ENDPOINT_SPEF)
report_checks -to [get_ports $::env(ENDPOINT_PATH)] -path_delay max -format full_clock_expanded -digits 4 > $::env(ENDPOINT_OUT)
puts "endpoints: sign-off path to $::env(ENDPOINT_PATH) in $::env(ENDPOINT_OUT)"
