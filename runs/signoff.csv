name,figure,value
tarn_eq,bench_busy_end_ns,7099.9
tarn_eq,bench_busy_start_ns,482.792
tarn_eq,bench_context_load_cycles,5
tarn_eq,bench_idle_end_ns,4706
tarn_eq,bench_idle_start_ns,1020.1
tarn_eq,bench_preamble_updates,16
tarn_eq,bench_symbols_per_cycle,8
tarn_eq,bench_update_loop_cycles,110
tarn_eq,bench_update_margin_cycles,120
tarn_eq,cell_area_um2,12799.5
tarn_eq,core_area_um2,95595.8
tarn_eq,die_area_um2,98308.7
tarn_eq,excepted_endpoints,3670
tarn_eq,exceptions,27
tarn_eq,hold_slack_ns,0.008921
tarn_eq,max_delays_ns,0.941
tarn_eq,period_ns,0.941
tarn_eq,power_mw,167.845
tarn_eq,setup_slack_ns,0.040471
tarn_eq,synth_cells,62935
tarn_eq,timed_endpoints,78850
tarn_eq,wire_length_um,1.19964e+06
tarn_eq_eco1,bench_busy_end_ns,7099.9
tarn_eq_eco1,bench_busy_start_ns,482.792
tarn_eq_eco1,bench_context_load_cycles,5
tarn_eq_eco1,bench_idle_end_ns,4706
tarn_eq_eco1,bench_idle_start_ns,1020.1
tarn_eq_eco1,bench_preamble_updates,16
tarn_eq_eco1,bench_symbols_per_cycle,8
tarn_eq_eco1,bench_update_loop_cycles,110
tarn_eq_eco1,bench_update_margin_cycles,120
tarn_eq_eco1,cell_area_um2,12976.1
tarn_eq_eco1,core_area_um2,95595.8
tarn_eq_eco1,die_area_um2,98308.7
tarn_eq_eco1,excepted_endpoints,3670
tarn_eq_eco1,exceptions,27
tarn_eq_eco1,hold_slack_ns,0.01408
tarn_eq_eco1,max_delays_ns,0.941
tarn_eq_eco1,period_ns,0.941
tarn_eq_eco1,power_mw,168.339
tarn_eq_eco1,setup_slack_ns,0.034728
tarn_eq_eco1,synth_cells,63027
tarn_eq_eco1,timed_endpoints,78858
tarn_eq_eco1,wire_length_um,1.22375e+06
tarn_lane,bench_busy_end_ns,7099.9
tarn_lane,bench_busy_start_ns,482.792
tarn_lane,bench_context_load_cycles,5
tarn_lane,bench_idle_end_ns,4706
tarn_lane,bench_idle_start_ns,1020.1
tarn_lane,bench_preamble_updates,16
tarn_lane,bench_symbols_per_cycle,8
tarn_lane,bench_update_loop_cycles,110
tarn_lane,bench_update_margin_cycles,120
tarn_lane,cell_area_um2,2659.06
tarn_lane,core_area_um2,4206.45
tarn_lane,die_area_um2,4510.64
tarn_lane,excepted_endpoints,0
tarn_lane,exceptions,2
tarn_lane,hold_slack_ns,0.014453
tarn_lane,period_ns,0.941
tarn_lane,power_mw,11.2798
tarn_lane,setup_slack_ns,0.039068
tarn_lane,synth_cells,16080
tarn_lane,timed_endpoints,8456
tarn_lane,wire_length_um,99080.4
