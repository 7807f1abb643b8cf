name,figure,value
pauridia_spc-base,bench_cycles,20983
pauridia_spc-base,bench_cycles_per_sample,4
pauridia_spc-base,bench_latency_cycles,1036
pauridia_spc-base,bench_latency_spread_cycles,0
pauridia_spc-base,bench_updates_per_block,8
pauridia_spc-base,cell_area_um2,1.24446e+06
pauridia_spc-base,core_area_um2,2.95704e+06
pauridia_spc-base,die_area_um2,3.03732e+06
pauridia_spc-base,excepted_endpoints,12632
pauridia_spc-base,exceptions,16
pauridia_spc-base,hold_slack_ns,0.062894
pauridia_spc-base,latency_cycles_spread,0
pauridia_spc-base,max_delays_ns,47.142
pauridia_spc-base,period_ns,7.142
pauridia_spc-base,power_mw,57.663
pauridia_spc-base,setup_slack_ns,0.495337
pauridia_spc-base,synth_cells,66286
pauridia_spc-base,timed_endpoints,51043
pauridia_spc-base,wire_length_um,4.05178e+06
pauridia_spc-eco,bench_cycles,20983
pauridia_spc-eco,bench_cycles_per_sample,4
pauridia_spc-eco,bench_latency_cycles,1036
pauridia_spc-eco,bench_latency_spread_cycles,0
pauridia_spc-eco,bench_updates_per_block,8
pauridia_spc-eco,cell_area_um2,1.24458e+06
pauridia_spc-eco,core_area_um2,2.95704e+06
pauridia_spc-eco,die_area_um2,3.03732e+06
pauridia_spc-eco,excepted_endpoints,12632
pauridia_spc-eco,exceptions,16
pauridia_spc-eco,hold_slack_ns,0.05966
pauridia_spc-eco,latency_cycles_spread,0
pauridia_spc-eco,max_delays_ns,47.142
pauridia_spc-eco,period_ns,7.142
pauridia_spc-eco,power_mw,58.6902
pauridia_spc-eco,setup_slack_ns,0.218956
pauridia_spc-eco,synth_cells,66286
pauridia_spc-eco,timed_endpoints,51043
pauridia_spc-eco,wire_length_um,4.0523e+06
pauridia_spc-meco,bench_cycles,20983
pauridia_spc-meco,bench_cycles_per_sample,4
pauridia_spc-meco,bench_latency_cycles,1036
pauridia_spc-meco,bench_latency_spread_cycles,0
pauridia_spc-meco,bench_updates_per_block,8
pauridia_spc-meco,cell_area_um2,1.31051e+06
pauridia_spc-meco,core_area_um2,2.95704e+06
pauridia_spc-meco,die_area_um2,3.03732e+06
pauridia_spc-meco,excepted_endpoints,12642
pauridia_spc-meco,exceptions,16
pauridia_spc-meco,hold_slack_ns,0.096867
pauridia_spc-meco,latency_cycles_spread,0
pauridia_spc-meco,max_delays_ns,47.142
pauridia_spc-meco,period_ns,7.142
pauridia_spc-meco,power_mw,62.2305
pauridia_spc-meco,setup_slack_ns,0.276928
pauridia_spc-meco,synth_cells,66058
pauridia_spc-meco,timed_endpoints,51041
pauridia_spc-meco,wire_length_um,4.28353e+06
pauridia_spc3,bench_cycles,21193
pauridia_spc3,bench_cycles_per_sample,4
pauridia_spc3,bench_latency_cycles,1036
pauridia_spc3,bench_latency_spread_cycles,0
pauridia_spc3,bench_updates_per_block,12
pauridia_spc3,cell_area_um2,1.74586e+06
pauridia_spc3,core_area_um2,3.71737e+06
pauridia_spc3,die_area_um2,3.80731e+06
pauridia_spc3,excepted_endpoints,16858
pauridia_spc3,exceptions,16
pauridia_spc3,hold_slack_ns,0.063647
pauridia_spc3,latency_cycles_spread,0
pauridia_spc3,max_delays_ns,47.142
pauridia_spc3,period_ns,7.142
pauridia_spc3,power_mw,84.3331
pauridia_spc3,setup_slack_ns,0.435852
pauridia_spc3,synth_cells,93183
pauridia_spc3,timed_endpoints,68507
pauridia_spc3,wire_length_um,5.83607e+06
