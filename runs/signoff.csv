name,figure,value
kalix_mfe,bench_cycles_per_pair,68
kalix_mfe,bench_digit_width,8
kalix_mfe,bench_latency_max_cycles,80
kalix_mfe,bench_latency_min_cycles,80
kalix_mfe,cell_area_um2,7949.63
kalix_mfe,core_area_um2,28672.7
kalix_mfe,die_area_um2,29431.9
kalix_mfe,digit_width,8
kalix_mfe,excepted_endpoints,436
kalix_mfe,exceptions,8
kalix_mfe,hold_slack_ns,0.006831
kalix_mfe,latency_over_640_per_w,0
kalix_mfe,latency_spread_cycles,0
kalix_mfe,max_delays_ns,10.8889
kalix_mfe,pair_interval_over_640_per_w,-12
kalix_mfe,period_ns,0.888889
kalix_mfe,power_mw,57.5773
kalix_mfe,setup_slack_ns,0.084741
kalix_mfe,synth_cells,43823
kalix_mfe,timed_endpoints,44043
kalix_mfe,wire_length_um,530215
kalix_mfe-eco,bench_cycles_per_pair,68
kalix_mfe-eco,bench_digit_width,8
kalix_mfe-eco,bench_latency_max_cycles,80
kalix_mfe-eco,bench_latency_min_cycles,80
kalix_mfe-eco,cell_area_um2,7964.54
kalix_mfe-eco,core_area_um2,28672.7
kalix_mfe-eco,die_area_um2,29431.9
kalix_mfe-eco,digit_width,8
kalix_mfe-eco,excepted_endpoints,820
kalix_mfe-eco,exceptions,8
kalix_mfe-eco,hold_slack_ns,0.006831
kalix_mfe-eco,latency_over_640_per_w,0
kalix_mfe-eco,latency_spread_cycles,0
kalix_mfe-eco,max_delays_ns,10.8889
kalix_mfe-eco,pair_interval_over_640_per_w,-12
kalix_mfe-eco,period_ns,0.888889
kalix_mfe-eco,power_mw,57.5837
kalix_mfe-eco,setup_slack_ns,0.07281
kalix_mfe-eco,synth_cells,42861
kalix_mfe-eco,timed_endpoints,44059
kalix_mfe-eco,wire_length_um,531026
kalix_mfe_1333,bench_cycles_per_pair,68
kalix_mfe_1333,bench_digit_width,8
kalix_mfe_1333,bench_latency_max_cycles,80
kalix_mfe_1333,bench_latency_min_cycles,80
kalix_mfe_1333,cell_area_um2,8032.11
kalix_mfe_1333,core_area_um2,28672.7
kalix_mfe_1333,die_area_um2,29431.9
kalix_mfe_1333,digit_width,8
kalix_mfe_1333,excepted_endpoints,820
kalix_mfe_1333,exceptions,8
kalix_mfe_1333,hold_slack_ns,0.006656
kalix_mfe_1333,latency_over_640_per_w,0
kalix_mfe_1333,latency_spread_cycles,0
kalix_mfe_1333,max_delays_ns,10.75
kalix_mfe_1333,pair_interval_over_640_per_w,-12
kalix_mfe_1333,period_ns,0.75
kalix_mfe_1333,power_mw,68.452
kalix_mfe_1333,setup_slack_ns,0.017067
kalix_mfe_1333,synth_cells,43165
kalix_mfe_1333,timed_endpoints,44059
kalix_mfe_1333,wire_length_um,534741
kalix_mfe_compact,bench_cycles_per_pair,68
kalix_mfe_compact,bench_digit_width,8
kalix_mfe_compact,bench_latency_max_cycles,80
kalix_mfe_compact,bench_latency_min_cycles,80
kalix_mfe_compact,cell_area_um2,7975.8
kalix_mfe_compact,core_area_um2,22870.8
kalix_mfe_compact,die_area_um2,23542.6
kalix_mfe_compact,digit_width,8
kalix_mfe_compact,excepted_endpoints,820
kalix_mfe_compact,exceptions,8
kalix_mfe_compact,hold_slack_ns,0.006254
kalix_mfe_compact,latency_over_640_per_w,0
kalix_mfe_compact,latency_spread_cycles,0
kalix_mfe_compact,max_delays_ns,10.8889
kalix_mfe_compact,pair_interval_over_640_per_w,-12
kalix_mfe_compact,period_ns,0.888889
kalix_mfe_compact,power_mw,38.265
kalix_mfe_compact,setup_slack_ns,0.045675
kalix_mfe_compact,synth_cells,42668
kalix_mfe_compact,timed_endpoints,42784
kalix_mfe_compact,wire_length_um,533336
kalix_mfe_compact-eco,bench_cycles_per_pair,68
kalix_mfe_compact-eco,bench_digit_width,8
kalix_mfe_compact-eco,bench_latency_max_cycles,80
kalix_mfe_compact-eco,bench_latency_min_cycles,80
kalix_mfe_compact-eco,cell_area_um2,7975.8
kalix_mfe_compact-eco,core_area_um2,22870.8
kalix_mfe_compact-eco,die_area_um2,23542.6
kalix_mfe_compact-eco,digit_width,8
kalix_mfe_compact-eco,excepted_endpoints,820
kalix_mfe_compact-eco,exceptions,8
kalix_mfe_compact-eco,hold_slack_ns,0.006254
kalix_mfe_compact-eco,latency_over_640_per_w,0
kalix_mfe_compact-eco,latency_spread_cycles,0
kalix_mfe_compact-eco,max_delays_ns,10.8889
kalix_mfe_compact-eco,pair_interval_over_640_per_w,-12
kalix_mfe_compact-eco,period_ns,0.888889
kalix_mfe_compact-eco,power_mw,38.2638
kalix_mfe_compact-eco,setup_slack_ns,0.045674
kalix_mfe_compact-eco,synth_cells,41613
kalix_mfe_compact-eco,timed_endpoints,42788
kalix_mfe_compact-eco,wire_length_um,533365
kalix_mfe_deep,bench_cycles_per_pair,68
kalix_mfe_deep,bench_digit_width,8
kalix_mfe_deep,bench_fill_time_ns,15418.5
kalix_mfe_deep,bench_latency_max_cycles,80
kalix_mfe_deep,bench_latency_min_cycles,80
kalix_mfe_deep,bench_slots_held,256
kalix_mfe_deep,cell_area_um2,8172.45
kalix_mfe_deep,core_area_um2,40334
kalix_mfe_deep,die_area_um2,41224.5
kalix_mfe_deep,digit_width,8
kalix_mfe_deep,excepted_endpoints,828
kalix_mfe_deep,exceptions,8
kalix_mfe_deep,hold_slack_ns,0.009225
kalix_mfe_deep,latency_over_640_per_w,0
kalix_mfe_deep,latency_spread_cycles,0
kalix_mfe_deep,max_delays_ns,10.8889
kalix_mfe_deep,pair_interval_over_640_per_w,-12
kalix_mfe_deep,period_ns,0.888889
kalix_mfe_deep,power_mw,39.5065
kalix_mfe_deep,setup_slack_ns,0.075591
kalix_mfe_deep,slots_held,256
kalix_mfe_deep,synth_cells,42649
kalix_mfe_deep,timed_endpoints,43742
kalix_mfe_deep,wire_length_um,578916
kalix_mfe_deep_lp,bench_cycles_per_pair,68
kalix_mfe_deep_lp,bench_digit_width,8
kalix_mfe_deep_lp,bench_fill_time_ns,15418.5
kalix_mfe_deep_lp,bench_latency_max_cycles,80
kalix_mfe_deep_lp,bench_latency_min_cycles,80
kalix_mfe_deep_lp,bench_slots_held,256
kalix_mfe_deep_lp,cell_area_um2,8166.59
kalix_mfe_deep_lp,core_area_um2,40334
kalix_mfe_deep_lp,die_area_um2,41224.5
kalix_mfe_deep_lp,digit_width,8
kalix_mfe_deep_lp,excepted_endpoints,828
kalix_mfe_deep_lp,exceptions,8
kalix_mfe_deep_lp,hold_slack_ns,0.011548
kalix_mfe_deep_lp,latency_over_640_per_w,0
kalix_mfe_deep_lp,latency_spread_cycles,0
kalix_mfe_deep_lp,max_delays_ns,10.8889
kalix_mfe_deep_lp,pair_interval_over_640_per_w,-12
kalix_mfe_deep_lp,period_ns,0.888889
kalix_mfe_deep_lp,power_mw,37.8233
kalix_mfe_deep_lp,setup_slack_ns,0.071683
kalix_mfe_deep_lp,slots_held,256
kalix_mfe_deep_lp,synth_cells,44211
kalix_mfe_deep_lp,timed_endpoints,43750
kalix_mfe_deep_lp,wire_length_um,573615
kalix_mfe_lp,bench_cycles_per_pair,68
kalix_mfe_lp,bench_digit_width,8
kalix_mfe_lp,bench_latency_max_cycles,80
kalix_mfe_lp,bench_latency_min_cycles,80
kalix_mfe_lp,cell_area_um2,7830.76
kalix_mfe_lp,core_area_um2,28672.7
kalix_mfe_lp,die_area_um2,29431.9
kalix_mfe_lp,digit_width,8
kalix_mfe_lp,excepted_endpoints,820
kalix_mfe_lp,exceptions,8
kalix_mfe_lp,hold_slack_ns,0.006053
kalix_mfe_lp,latency_over_640_per_w,0
kalix_mfe_lp,latency_spread_cycles,0
kalix_mfe_lp,max_delays_ns,10.8889
kalix_mfe_lp,pair_interval_over_640_per_w,-12
kalix_mfe_lp,period_ns,0.888889
kalix_mfe_lp,power_mw,37.763
kalix_mfe_lp,setup_slack_ns,0.044241
kalix_mfe_lp,synth_cells,42668
kalix_mfe_lp,timed_endpoints,42784
kalix_mfe_lp,wire_length_um,521558
