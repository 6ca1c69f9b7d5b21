name,figure,value
sdg_slice-base,bench_latency_cycles,12
sdg_slice-base,bench_one_slice_first_draw_cycles,32
sdg_slice-base,bench_one_slice_port_cycles_per_draw,51
sdg_slice-base,bench_one_slice_replay_cycles,50
sdg_slice-base,bench_port_cycles_per_draw,33.09
sdg_slice-base,bench_power_window_end_ns,2421.9
sdg_slice-base,bench_power_window_start_ns,354.6
sdg_slice-base,bench_replay_cycles,32
sdg_slice-base,cell_area_um2,4455.21
sdg_slice-base,core_area_um2,14100.2
sdg_slice-base,die_area_um2,14100.2
sdg_slice-base,excepted_endpoints,0
sdg_slice-base,exceptions,1
sdg_slice-base,hold_slack_ns,0.009271
sdg_slice-base,period_ns,0.938
sdg_slice-base,power_mw,71.315
sdg_slice-base,setup_slack_ns,0.014083
sdg_slice-base,synth_cells,26497
sdg_slice-base,timed_endpoints,23356
sdg_slice-base,wire_length_um,219833
sdg_slice-strip,bench_latency_cycles,12
sdg_slice-strip,bench_one_slice_first_draw_cycles,32
sdg_slice-strip,bench_one_slice_port_cycles_per_draw,51
sdg_slice-strip,bench_one_slice_replay_cycles,50
sdg_slice-strip,bench_port_cycles_per_draw,33.09
sdg_slice-strip,bench_power_window_end_ns,2421.9
sdg_slice-strip,bench_power_window_start_ns,354.6
sdg_slice-strip,bench_replay_cycles,32
sdg_slice-strip,cell_area_um2,4499.88
sdg_slice-strip,core_area_um2,13411.4
sdg_slice-strip,die_area_um2,13411.4
sdg_slice-strip,excepted_endpoints,0
sdg_slice-strip,exceptions,1
sdg_slice-strip,hold_slack_ns,0.008231
sdg_slice-strip,period_ns,0.938
sdg_slice-strip,power_mw,71.4879
sdg_slice-strip,setup_slack_ns,0.017154
sdg_slice-strip,synth_cells,26497
sdg_slice-strip,timed_endpoints,23356
sdg_slice-strip,wire_length_um,221676
sdg_top-base,bench_latency_cycles,12
sdg_top-base,bench_one_slice_first_draw_cycles,32
sdg_top-base,bench_one_slice_port_cycles_per_draw,51
sdg_top-base,bench_one_slice_replay_cycles,50
sdg_top-base,bench_port_cycles_per_draw,33.09
sdg_top-base,bench_power_window_end_ns,2421.9
sdg_top-base,bench_power_window_start_ns,354.6
sdg_top-base,bench_replay_cycles,32
sdg_top-base,cell_area_um2,8934.74
sdg_top-base,core_area_um2,164881
sdg_top-base,die_area_um2,166011
sdg_top-base,excepted_endpoints,440
sdg_top-base,exceptions,12
sdg_top-base,hold_slack_ns,-0.004965
sdg_top-base,max_delays_ns,0.938
sdg_top-base,period_ns,0.938
sdg_top-base,power_mw,602.194
sdg_top-base,setup_slack_ns,-0.04676
sdg_top-base,synth_cells,40942
sdg_top-base,timed_endpoints,51230
sdg_top-base,wire_length_um,1.1024e+06
sdg_top-strip,bench_latency_cycles,12
sdg_top-strip,bench_one_slice_first_draw_cycles,32
sdg_top-strip,bench_one_slice_port_cycles_per_draw,51
sdg_top-strip,bench_one_slice_replay_cycles,50
sdg_top-strip,bench_port_cycles_per_draw,33.09
sdg_top-strip,bench_power_window_end_ns,2421.9
sdg_top-strip,bench_power_window_start_ns,354.6
sdg_top-strip,bench_replay_cycles,32
sdg_top-strip,cell_area_um2,8659.85
sdg_top-strip,core_area_um2,159065
sdg_top-strip,die_area_um2,160049
sdg_top-strip,excepted_endpoints,440
sdg_top-strip,exceptions,12
sdg_top-strip,hold_slack_ns,-0.007416
sdg_top-strip,max_delays_ns,0.938
sdg_top-strip,period_ns,0.938
sdg_top-strip,power_mw,602.211
sdg_top-strip,setup_slack_ns,-0.037609
sdg_top-strip,synth_cells,40942
sdg_top-strip,timed_endpoints,51230
sdg_top-strip,wire_length_um,1.07632e+06
