# Pauridia-SPC layout settings

# Floorplan
# The outline of release 1.0, which the chip's floorplan holds: 320 rows of 5,093 sites. The target
# utilization that sized it stays as a check
set core_rows 320
set core_sites 5093
set target_utilization 0.53
set die_aspect 2.0
set core_margin_x 10.08
set core_margin_y 11.34
set scan_flop sg13g2_sdfrbpq_1
set max_placed_utilization 0.70
set place_density 0.75

# Macros, by instance name, west to east in each row
set macros_north {u_la_l1.* u_la_l5.* u_lane0.*u_sincos* u_lane1.*u_sincos*}
set macros_south {u_pred.*u_cand* u_capt.*u_buf*}
set orient_north R0
set orient_south MX
set macro_channel 60.0
set macro_halo 10.0

# Spare cells: a group in each tile of the core that holds registers, a second flop and multiplexer where a
# tile holds about one and a half times the mean, and a pclk flop where a tile holds pclk registers. The
# margin is kept for the spread of a group's cells
set spare_reach 200.0
set spare_margin 20.0
set spare_tile 175.0
set spare_cells {sg13g2_sdfrbpq_1 sg13g2_mux2_1 sg13g2_a21o_1 sg13g2_o21ai_1 sg13g2_nand2_1 sg13g2_nand2_1
    sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_nand3_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_buf_2}
set spare_dense_cells {sg13g2_sdfrbpq_1 sg13g2_mux2_1}
set spare_dense_registers 160
set spare_pclk_registers 8
set spare_tie sg13g2_tielo

# Routing
set signal_layers Metal1-TopMetal1
set supply_layer TopMetal2
set track_pitch_x 0.48
set track_pitch_y 0.42

# Scan
set scan_chains 8
set scan_clock_chain0 pclk
set scan_clock_others clk_dsp

# Trees of the scan enable and the resets, built by place: groups of 8 loads, the fanout limit, each behind a
# buffer at its centre. A group that spans more than fanout_tree_far um drives millimetres of wire at the top
set fanout_tree_pins {SCE RESET_B}
set fanout_tree_min 64
set fanout_tree_size 8
set fanout_tree_leaf sg13g2_buf_1
set fanout_tree_branch sg13g2_buf_2
set fanout_tree_far 400
set fanout_tree_far_cell sg13g2_buf_8
set fanout_tree_inverter sg13g2_inv_2

# Pins, each edge listed from its first end (west and east from the north, south from the west)
set pins_west_upper {l1_in_valid l1_in_i* l1_in_q*}
set pins_west_lower {l5_in_valid l5_in_i* l5_in_q* clk_dsp rst_dsp_n scan_in* scan_en test_mode}
set pins_east_upper {l1_out_valid l1_out_i* l1_out_q*}
set pins_east_lower {l5_out_valid l5_out_i* l5_out_q* scan_out*}
set pins_south_middle {retune_valid retune_data* pclk presetn apb_*}
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3

# Power grid
set rail_width 0.44
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set strap1_width 4.0
set strap1_pitch 100.0
set strap2_width 8.0
set strap2_pitch 100.0

# Clock trees
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_macro_buffer sg13g2_buf_8
set clock_cluster_size 8
set clock_cluster_diameter 300
set macro_clock_early 1.0
set macro_clock_feed 0.3
set macro_feed_split 400
set macro_feed_repeat_delay 0.12

# Clock-pin slew at the slow corner that the layout must keep, under the constraints' 0.30 ns, so that the kit
# update's slower wires stay within it too
set clock_slew_target 0.27
set eco_clock_slew_target 0.285
set clock_slew_guard 0.03

# Extraction corners: the kit's rules are nominal, and sign-off takes 1.12 and 0.88 times their capacitance
set rc_max_cap 1.12
set rc_min_cap 0.88

# Repair
set setup_margin 0.05
set routed_setup_margin 0.10
set recover_share 100
set recover_setup_margin 0.15
set hold_margin 0.05

# Routing and fill
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set route_rounds 3
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
