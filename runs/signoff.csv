name,figure,value
aw_lane,bench_cycles,10566
aw_lane,bench_latency_cycles,847
aw_lane,bench_latency_spread_cycles,0
aw_lane,bench_pixels_per_cycle,16
aw_lane,cell_area_um2,758831
aw_lane,core_area_um2,1.87586e+06
aw_lane,die_area_um2,1.89983e+06
aw_lane,excepted_endpoints,300
aw_lane,exceptions,8
aw_lane,hold_slack_ns,-0.147601
aw_lane,max_delays_ns,40
aw_lane,period_ns,8.33
aw_lane,power_mw,23.6398
aw_lane,setup_slack_ns,-0.178193
aw_lane,synth_cells,39468
aw_lane,timed_endpoints,21054
aw_lane,wire_length_um,2.81004e+06
