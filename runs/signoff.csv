name,figure,value
mce_lane,bench_cycles,5991
mce_lane,bench_path_steps_per_kcycle,671
mce_lane,bench_window_end_ns,6508
mce_lane,bench_window_start_ns,1311
mce_lane,cell_area_um2,8209.79
mce_lane,core_area_um2,19413
mce_lane,die_area_um2,19732.9
mce_lane,excepted_endpoints,0
mce_lane,exceptions,2
mce_lane,hold_slack_ns,0.011676
mce_lane,period_ns,1.25
mce_lane,power_mw,28.9248
mce_lane,setup_slack_ns,0.031892
mce_lane,synth_cells,50434
mce_lane,timed_endpoints,31522
mce_lane,wire_length_um,414257
mce_top,bench_cycles,5991
mce_top,bench_path_steps_per_kcycle,671
mce_top,bench_window_end_ns,6508
mce_top,bench_window_start_ns,1311
mce_top,cell_area_um2,3939.63
mce_top,core_area_um2,103186
mce_top,die_area_um2,190114
mce_top,excepted_endpoints,328
mce_top,exceptions,8
mce_top,hold_slack_ns,0.010779
mce_top,max_delays_ns,11.25
mce_top,period_ns,1.25
mce_top,power_mw,233.361
mce_top,setup_slack_ns,0.017786
mce_top,synth_cells,14100
mce_top,timed_endpoints,21572
mce_top,wire_length_um,810119
mce_top_rev2,bench_cycles,6159
mce_top_rev2,bench_path_steps_per_kcycle,671
mce_top_rev2,bench_window_end_ns,6718
mce_top_rev2,bench_window_start_ns,1521
mce_top_rev2,cell_area_um2,3939.63
mce_top_rev2,core_area_um2,103186
mce_top_rev2,die_area_um2,190114
mce_top_rev2,excepted_endpoints,328
mce_top_rev2,exceptions,8
mce_top_rev2,hold_slack_ns,0.010779
mce_top_rev2,max_delays_ns,11.25
mce_top_rev2,period_ns,1.25
mce_top_rev2,power_mw,233.355
mce_top_rev2,setup_slack_ns,0.017715
mce_top_rev2,synth_cells,14078
mce_top_rev2,timed_endpoints,21572
mce_top_rev2,wire_length_um,810577
