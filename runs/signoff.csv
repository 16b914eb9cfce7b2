name,figure,value
bcm_lane,bench_latency_cycles,27
bcm_lane,bench_throughput_gbps,204.54
bcm_lane,cell_area_um2,10319
bcm_lane,core_area_um2,30490.4
bcm_lane,die_area_um2,31168.8
bcm_lane,excepted_endpoints,0
bcm_lane,exceptions,4
bcm_lane,hold_slack_ns,0.007587
bcm_lane,period_ns,1.25
bcm_lane,power_mw,27.7646
bcm_lane,setup_slack_ns,0.044595
bcm_lane,synth_cells,43573
bcm_lane,timed_endpoints,60722
bcm_lane,wire_length_um,649203
bcm_top,bench_latency_cycles,27
bcm_top,bench_throughput_gbps,204.54
bcm_top,cell_area_um2,8847.76
bcm_top,core_area_um2,198271
bcm_top,die_area_um2,199786
bcm_top,excepted_endpoints,0
bcm_top,exceptions,4
bcm_top,hold_slack_ns,0.01338
bcm_top,period_ns,1.25
bcm_top,power_mw,207.302
bcm_top,setup_slack_ns,0.048483
bcm_top,synth_cells,21710
bcm_top,timed_endpoints,55460
bcm_top,wire_length_um,711321
