# Pauridia-SPC finishing

source flow/common.tcl
load_stage 6_route 1
set reports $flow_dir/reports

# Fill the rows, without decap cells
filler_placement $fill_cells
global_connect
check_placement -verbose

spare_verify finish

# Write the layout for sign-off before extraction, which drops the router's patches
save_stage 7_finish

# Time the extracted layout at both corners
extract_wires $flow_dir/7_finish.spef
clock_slew_check $clock_slew_target finish
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_checks -path_delay max -corner slow -group_path_count 20 -format full -digits 3 > $reports/finish_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full -digits 3 > $reports/finish_hold_paths.rpt
