name,figure,value
bcm_lane,bench_latency_cycles,27
bcm_lane,bench_throughput_gbps,204.54
bcm_lane,cell_area_um2,10384.8
bcm_lane,core_area_um2,29311.6
bcm_lane,die_area_um2,29969.8
bcm_lane,excepted_endpoints,0
bcm_lane,exceptions,4
bcm_lane,hold_slack_ns,0.007934
bcm_lane,period_ns,1.25
bcm_lane,power_mw,27.6394
bcm_lane,setup_slack_ns,0.050706
bcm_lane,synth_cells,43573
bcm_lane,timed_endpoints,60722
bcm_lane,wire_length_um,605613
