name,figure,value
rfft_lane,bench_throughput_permille,1000
rfft_lane,cell_area_um2,6033.38
rfft_lane,core_area_um2,13360.5
rfft_lane,die_area_um2,13606.2
rfft_lane,excepted_endpoints,244
rfft_lane,exceptions,12
rfft_lane,hold_slack_ns,0.001671
rfft_lane,max_delays_ns,1
rfft_lane,period_ns,1
rfft_lane,power_mw,41.2508
rfft_lane,setup_slack_ns,0.04524
rfft_lane,synth_cells,42506
rfft_lane,timed_endpoints,28367
rfft_lane,wire_length_um,145649
rfft_top,bench_throughput_permille,1000
rfft_top,cell_area_um2,10375.1
rfft_top,core_area_um2,207857
rfft_top,die_area_um2,209952
rfft_top,excepted_endpoints,3116
rfft_top,exceptions,19
rfft_top,hold_slack_ns,0.016344
rfft_top,max_delays_ns,3
rfft_top,multicycles,1
rfft_top,period_ns,1
rfft_top,power_mw,422.941
rfft_top,setup_slack_ns,0.010828
rfft_top,synth_cells,43474
rfft_top,timed_endpoints,61383
rfft_top,wire_length_um,715183
