-f tb/kit.f
rtl/spc_sync.sv
rtl/spc_reset_sync.sv
rtl/spc_clock_gate.sv
rtl/spc_sram_256x32.sv
rtl/spc_sram_256x64.sv
rtl/spc_frame.sv
rtl/spc_lookahead.sv
rtl/spc_predictor.sv
rtl/spc_lane.sv
rtl/spc_rls.sv
rtl/spc_cancel.sv
rtl/spc_capture.sv
rtl/spc_apb.sv
rtl/pauridia_spc.sv
tb/spc_tb_pkg.sv
tb/spc_tb.sv
