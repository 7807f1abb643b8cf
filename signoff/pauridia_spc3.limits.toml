# Pauridia-SPC three-lane derivative limits, from the block implementation specification

kind = "block"
kit = "ihp-sg13g2"

# Ceiling on the synthesized size: twice the estimated 92,000 cells at three lanes
cells = 184000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Clocks, functional mode
[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

# Clocks, scan shift mode
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# Port budgets, functional mode: named interfaces ahead of the default
[[timing.port]]
name = ["retune_*"]
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["l1_in_*", "l5_in_*"]
modes = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = ["l1_out_*", "l5_out_*"]
modes = ["func"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Port budgets, scan shift mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Sample path and spur update rate, from the workload run of the testbench
[[goal]]
figure = "bench_max_latency_cycles"
max = 1040

[[goal]]
figure = "latency_cycles_spread"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

[[goal]]
figure = "bench_max_latency_spread_cycles"
max = 0

[[goal]]
figure = "bench_cycles_per_sample"
max = 4.0

[[goal]]
figure = "bench_updates_per_block"
min = 12

# Outline fixed at the derivative's RTL freeze: 53% starting utilization in a 2:1 die of 2759.52 x 1379.70 um
[[goal]]
figure = "die_area_um2"
max = 3807310
