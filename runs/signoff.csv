name,figure,value
aw_lane,bench_cycles,10566
aw_lane,bench_latency_cycles,847
aw_lane,bench_latency_spread_cycles,0
aw_lane,bench_pixels_per_cycle,16
aw_lane,cell_area_um2,732446
aw_lane,core_area_um2,1.87882e+06
aw_lane,die_area_um2,1.90264e+06
aw_lane,excepted_endpoints,320
aw_lane,exceptions,8
aw_lane,hold_slack_ns,0.047381
aw_lane,max_delays_ns,40
aw_lane,period_ns,8.33
aw_lane,power_mw,23.5035
aw_lane,setup_slack_ns,0.268863
aw_lane,synth_cells,39468
aw_lane,timed_endpoints,21064
aw_lane,wire_length_um,2.43188e+06
aw_top,bench_cycles,10566
aw_top,bench_latency_cycles,847
aw_top,bench_latency_spread_cycles,0
aw_top,bench_pixels_per_cycle,16
aw_top,cell_area_um2,229652
aw_top,core_area_um2,9.85718e+06
aw_top,die_area_um2,9.90563e+06
aw_top,die_aspect_ratio,4.10407
aw_top,excepted_endpoints,2836
aw_top,exceptions,18
aw_top,hold_slack_ns,0.032229
aw_top,max_delays_ns,64.99
aw_top,period_ns,8.33
aw_top,power_mw,107.53
aw_top,setup_slack_ns,0.489814
aw_top,synth_cells,8957
aw_top,timed_endpoints,8516
aw_top,wire_length_um,1.27023e+06
