# Pauridia-SPC scan shift mode

# Find the sign-off procedures for port budgets
if {[info exists ::env(SIGNOFF_HOME)] && $::env(SIGNOFF_HOME) ne ""} {
    set signoff_home $::env(SIGNOFF_HOME)
} else {
    set signoff_exe [auto_execok signoff]
    while {[file type $signoff_exe] eq "link"} {
        set signoff_exe [file join [file dirname $signoff_exe] [file readlink $signoff_exe]]
    }
    set signoff_home [file dirname [file dirname $signoff_exe]]
}
source [file join $signoff_home sdc.tcl]

# Clocks
create_clock -name clk_dsp -period 40.0 [get_ports clk_dsp]
create_clock -name pclk -period 40.0 [get_ports pclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
# Clock-tree transition: half the SRAM clock pin's characterized limit (0.5952 ns), about 4% of the
# clk_dsp period (Pauridia-SPC specification, Clock structure)
set_max_transition 0.30 -clock_path [all_clocks]

# Hold the scan shift enable high, so that every flop loads from its chain and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Hold the reset synchronizer bypass on, so that the tester controls every reset from its port
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set clock_ports [get_ports {clk_dsp pclk}]
set data_inputs [get_ports {rst_dsp_n presetn l1_in_* l5_in_* retune_* apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* scan_in* scan_en test_mode}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.020 $data_inputs
set_load 0.020 [all_outputs]

# Sample interface
set dsp [at_mean_arrival clk_dsp]
set_input_delay {*}$dsp -max 10.0 [get_ports {l1_in_* l5_in_*}]
set_input_delay {*}$dsp -min 0.0 [get_ports {l1_in_* l5_in_*}]
set_output_delay {*}$dsp -max 10.0 [get_ports {l1_out_* l5_out_*}]
set_output_delay {*}$dsp -min 0.0 [get_ports {l1_out_* l5_out_*}]

# Retune interface
set_input_delay {*}$dsp -max 10.0 [get_ports retune_*]
set_input_delay {*}$dsp -min 0.0 [get_ports retune_*]

# APB interface
set apb [at_mean_arrival pclk]
set_input_delay {*}$apb -max 10.0 [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_input_delay {*}$apb -min 0.0 [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_output_delay {*}$apb -max 10.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Scan ports, chain 0 on pclk and chains 1 to 7 on clk_dsp
set_input_delay {*}$apb -max 10.0 [get_ports {scan_in[0]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[0]}]
set_input_delay {*}$dsp -max 10.0 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$dsp -min 0.0 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$apb -max 10.0 [get_ports {scan_out[0]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[0]}]
set_output_delay {*}$dsp -max 10.0 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$dsp -min 0.0 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# Asynchronous resets
# Bound each reset input to one shift period, because the bypass takes it straight to every flop
set_max_delay -ignore_clock_latency 40.0 -from [get_ports {rst_dsp_n presetn}]
# Drop the hold check on the asynchronous reset inputs, which no clock launches
set_false_path -hold -from [get_ports {rst_dsp_n presetn}]

# Clock domain crossings
# Bound the functional crossings to one shift period, because both clocks run at 25 MHz here and no chain crosses
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks clk_dsp] -to [get_clocks pclk]
# Bound the reverse direction by the same shift period, for the same reason
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks pclk] -to [get_clocks clk_dsp]
# Drop hold across the asynchronous clocks, whose phase relation is undefined
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks pclk]
# Drop hold in the reverse direction, for the same reason
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_dsp]
