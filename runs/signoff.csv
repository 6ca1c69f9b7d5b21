name,figure,value
sdg_slice-base,bench_latency_cycles,12
sdg_slice-base,bench_one_slice_port_cycles_per_draw,33.38
sdg_slice-base,bench_one_slice_replay_cycles,32.38
sdg_slice-base,bench_port_cycles_per_draw,33.09
sdg_slice-base,bench_power_window_end_ns,2421.9
sdg_slice-base,bench_power_window_start_ns,354.6
sdg_slice-base,bench_replay_cycles,32
sdg_slice-base,cell_area_um2,4330.86
sdg_slice-base,core_area_um2,13857.9
sdg_slice-base,die_area_um2,13857.9
sdg_slice-base,excepted_endpoints,0
sdg_slice-base,exceptions,1
sdg_slice-base,hold_slack_ns,0.002897
sdg_slice-base,period_ns,0.938
sdg_slice-base,power_mw,71.1314
sdg_slice-base,setup_slack_ns,0.004671
sdg_slice-base,synth_cells,26497
sdg_slice-base,timed_endpoints,23356
sdg_slice-base,wire_length_um,217851
