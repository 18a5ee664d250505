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
subid_slice_eco,bench_descriptors_per_kcycle,1000
subid_slice_eco,bench_descriptors_per_kcycle_without_option82,1000
subid_slice_eco,bench_fill_entries,1100
subid_slice_eco,bench_lookup_round_trip_cycles,9
subid_slice_eco,bench_window_a_end_ns,23178
subid_slice_eco,bench_window_a_start_ns,16088
subid_slice_eco,bench_window_b_end_ns,30978
subid_slice_eco,bench_window_b_start_ns,23887
subid_slice_eco,cell_area_um2,4132.89
subid_slice_eco,core_area_um2,23511.4
subid_slice_eco,die_area_um2,26747.9
subid_slice_eco,excepted_endpoints,0
subid_slice_eco,exceptions,2
subid_slice_eco,hold_slack_ns,0.003468
subid_slice_eco,period_ns,0.709
subid_slice_eco,power_mw,59.4344
subid_slice_eco,setup_slack_ns,-0.008857
subid_slice_eco,synth_cells,17070
subid_slice_eco,timed_endpoints,27126
subid_slice_eco,wire_length_um,340761
subid_top,bench_descriptors_per_kcycle,1000
subid_top,bench_descriptors_per_kcycle_without_option82,1000
subid_top,bench_fill_entries,1100
subid_top,bench_lookup_round_trip_cycles,9
subid_top,bench_window_a_end_ns,23178
subid_top,bench_window_a_start_ns,16088
subid_top,bench_window_b_end_ns,30978
subid_top,bench_window_b_start_ns,23887
subid_top,cell_area_um2,12933
subid_top,core_area_um2,273443
subid_top,die_area_um2,274521
subid_top,excepted_endpoints,384
subid_top,exceptions,8
subid_top,hold_slack_ns,-0.011705
subid_top,max_delays_ns,0.709
subid_top,period_ns,0.709
subid_top,power_mw,512.859
subid_top,setup_slack_ns,-0.482545
subid_top,synth_cells,48269
subid_top,timed_endpoints,93536
subid_top,wire_length_um,2.60842e+06
subid_top_eco,bench_descriptors_per_kcycle,1000
subid_top_eco,bench_descriptors_per_kcycle_without_option82,1000
subid_top_eco,bench_fill_entries,1100
subid_top_eco,bench_lookup_round_trip_cycles,9
subid_top_eco,bench_window_a_end_ns,23178
subid_top_eco,bench_window_a_start_ns,16088
subid_top_eco,bench_window_b_end_ns,30978
subid_top_eco,bench_window_b_start_ns,23887
subid_top_eco,cell_area_um2,12933
subid_top_eco,core_area_um2,273443
subid_top_eco,die_area_um2,274521
subid_top_eco,excepted_endpoints,384
subid_top_eco,exceptions,8
subid_top_eco,hold_slack_ns,-0.011705
subid_top_eco,max_delays_ns,0.709
subid_top_eco,period_ns,0.709
subid_top_eco,power_mw,512.884
subid_top_eco,setup_slack_ns,-0.482576
subid_top_eco,synth_cells,48269
subid_top_eco,timed_endpoints,93536
subid_top_eco,wire_length_um,2.60842e+06
