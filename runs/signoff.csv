name,figure,value
subid_slice,bench_descriptors_per_kcycle,1000
subid_slice,bench_descriptors_per_kcycle_without_option82,1000
subid_slice,bench_fill_entries,1100
subid_slice,bench_lookup_round_trip_cycles,9
subid_slice,bench_window_a_end_ns,23178
subid_slice,bench_window_a_start_ns,16088
subid_slice,bench_window_b_end_ns,30978
subid_slice,bench_window_b_start_ns,23887
subid_slice,cell_area_um2,4122.07
subid_slice,core_area_um2,23511.4
subid_slice,die_area_um2,26747.9
subid_slice,excepted_endpoints,0
subid_slice,exceptions,2
subid_slice,hold_slack_ns,0.003622
subid_slice,period_ns,0.709
subid_slice,power_mw,59.4313
subid_slice,setup_slack_ns,-0.008075
subid_slice,synth_cells,17107
subid_slice,timed_endpoints,27124
subid_slice,wire_length_um,339377
subid_top,bench_descriptors_per_kcycle,1000
subid_top,bench_descriptors_per_kcycle_without_option82,1000
subid_top,bench_fill_entries,1100
subid_top,bench_lookup_round_trip_cycles,9
subid_top,bench_window_a_end_ns,21979
subid_top,bench_window_a_start_ns,14888
subid_top,bench_window_b_end_ns,29779
subid_top,bench_window_b_start_ns,22688
subid_top,cell_area_um2,16569.3
subid_top,core_area_um2,256137
subid_top,die_area_um2,257167
subid_top,synth_cells,47869
subid_top,wire_length_um,2.69325e+06
