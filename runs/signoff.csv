name,figure,value
ptr_analyzer,bench_core_words_per_us,622.077
ptr_analyzer,bench_cycles,3.31306e+06
ptr_analyzer,bench_deskew_depth_peak,734
ptr_analyzer,bench_deskew_depth_peak_lane0,1016
ptr_analyzer,bench_deskew_depth_peak_lane1,1016
ptr_analyzer,bench_deskew_depth_peak_lane2,1016
ptr_analyzer,bench_deskew_depth_peak_lane3,703
ptr_analyzer,bench_elastic_occupancy_max,1
ptr_analyzer,bench_elastic_occupancy_min,1
ptr_analyzer,bench_event_latency_spread_cycles,0.9
ptr_analyzer,bench_event_latency_spread_ns,1.13
ptr_analyzer,cell_area_um2,15519
ptr_analyzer,core_area_um2,50829.1
ptr_analyzer,die_area_um2,52812.5
ptr_analyzer,excepted_endpoints,864
ptr_analyzer,exceptions,50
ptr_analyzer,hold_slack_ns,0.011799
ptr_analyzer,max_delays_ns,1
ptr_analyzer,period_ns,1.25
ptr_analyzer,power_mw,67.8735
ptr_analyzer,setup_slack_ns,0.080359
ptr_analyzer,synth_cells,75763
ptr_analyzer,timed_endpoints,104992
ptr_analyzer,wire_length_um,663389
