name,figure,value
vru,bench_cycles,36415
vru,bench_depth_pixels_per_clock,63.97
vru,bench_depth_pixels_per_clock_interleaved,59.93
vru,bench_depth_pixels_per_clock_masked,56.01
vru,bench_depth_window_from_ns,792.183
vru,bench_depth_window_to_ns,2436.53
vru,bench_long_bin_stall_cycles,102
vru,bench_p2_round_trip_cycles,10
vru,cell_area_um2,5918.98
vru,core_area_um2,185120
vru,die_area_um2,185120
vru,excepted_endpoints,8402
vru,exceptions,5
vru,hold_slack_ns,0.007727
vru,period_ns,0.714
vru,power_mw,585.133
vru,setup_slack_ns,0.022732
vru,synth_cells,27473
vru,timed_endpoints,31506
vru,wire_length_um,760618
vru_eco,bench_cycles,36415
vru_eco,bench_depth_pixels_per_clock,63.97
vru_eco,bench_depth_pixels_per_clock_interleaved,59.93
vru_eco,bench_depth_pixels_per_clock_masked,56.01
vru_eco,bench_depth_window_from_ns,792.183
vru_eco,bench_depth_window_to_ns,2436.53
vru_eco,bench_long_bin_stall_cycles,102
vru_eco,bench_p2_round_trip_cycles,10
vru_eco,cell_area_um2,5490.62
vru_eco,core_area_um2,185120
vru_eco,die_area_um2,185120
vru_eco,excepted_endpoints,0
vru_eco,exceptions,2
vru_eco,hold_slack_ns,0.008448
vru_eco,period_ns,0.714
vru_eco,power_mw,578.776
vru_eco,setup_slack_ns,0
vru_eco,synth_cells,27694
vru_eco,timed_endpoints,39900
vru_eco,wire_length_um,668659
vru_slice,bench_cycles,36415
vru_slice,bench_depth_pixels_per_clock,63.97
vru_slice,bench_depth_pixels_per_clock_interleaved,59.93
vru_slice,bench_depth_window_from_ns,792.183
vru_slice,bench_depth_window_to_ns,2436.53
vru_slice,bench_p2_round_trip_cycles,10
vru_slice,cell_area_um2,8182.73
vru_slice,core_area_um2,17627.2
vru_slice,die_area_um2,18267.6
vru_slice,excepted_endpoints,13426
vru_slice,exceptions,5
vru_slice,hold_slack_ns,0.006804
vru_slice,max_delays_ns,10.714
vru_slice,period_ns,0.714
vru_slice,power_mw,69.0496
vru_slice,setup_slack_ns,0.017583
vru_slice,synth_cells,40198
vru_slice,timed_endpoints,36278
vru_slice,wire_length_um,360275
