name,figure,value
rfft_lane,bench_throughput_permille,1000
rfft_lane,cell_area_um2,6264.27
rfft_lane,core_area_um2,12926.6
rfft_lane,die_area_um2,13166.7
rfft_lane,excepted_endpoints,244
rfft_lane,exceptions,12
rfft_lane,hold_slack_ns,-0.195712
rfft_lane,max_delays_ns,1
rfft_lane,period_ns,1
rfft_lane,power_mw,42.212
rfft_lane,setup_slack_ns,0.144287
rfft_lane,synth_cells,42691
rfft_lane,timed_endpoints,28367
rfft_lane,wire_length_um,148123
