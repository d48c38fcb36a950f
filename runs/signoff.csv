name,figure,value
rfft_lane,bench_throughput_permille,1000
rfft_lane,cell_area_um2,6081.23
rfft_lane,core_area_um2,13360.5
rfft_lane,die_area_um2,13606.2
rfft_lane,excepted_endpoints,244
rfft_lane,exceptions,12
rfft_lane,hold_slack_ns,0.000782
rfft_lane,max_delays_ns,1
rfft_lane,period_ns,1
rfft_lane,power_mw,41.3899
rfft_lane,setup_slack_ns,0.050262
rfft_lane,synth_cells,42691
rfft_lane,timed_endpoints,28367
rfft_lane,wire_length_um,146163
rfft_top,bench_throughput_permille,1000
rfft_top,cell_area_um2,10370.2
rfft_top,core_area_um2,207857
rfft_top,die_area_um2,209952
rfft_top,excepted_endpoints,3116
rfft_top,exceptions,19
rfft_top,hold_slack_ns,0.012036
rfft_top,max_delays_ns,3
rfft_top,multicycles,1
rfft_top,period_ns,1
rfft_top,power_mw,424.21
rfft_top,setup_slack_ns,0.03926
rfft_top,synth_cells,43748
rfft_top,timed_endpoints,61379
rfft_top,wire_length_um,716376
