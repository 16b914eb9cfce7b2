name,figure,value
bcm_lane,bench_latency_cycles,27
bcm_lane,bench_throughput_gbps,204.54
bcm_lane,cell_area_um2,13971.5
bcm_lane,core_area_um2,37644.8
bcm_lane,die_area_um2,38445.9
bcm_lane,excepted_endpoints,0
bcm_lane,exceptions,4
bcm_lane,hold_slack_ns,0.006518
bcm_lane,period_ns,1.25
bcm_lane,power_mw,29.8323
bcm_lane,setup_slack_ns,0.046769
bcm_lane,synth_cells,54979
bcm_lane,timed_endpoints,86654
bcm_lane,wire_length_um,891774
bcm_top,bench_latency_cycles,27
bcm_top,bench_server_first_latency_cycles,27
bcm_top,bench_throughput_gbps,204.54
bcm_top,cell_area_um2,16658.9
bcm_top,core_area_um2,255468
bcm_top,die_area_um2,257140
bcm_top,excepted_endpoints,8
bcm_top,exceptions,5
bcm_top,hold_slack_ns,0.010351
bcm_top,period_ns,1.25
bcm_top,power_mw,219.907
bcm_top,setup_slack_ns,0.087649
bcm_top,synth_cells,48913
bcm_top,timed_endpoints,95696
bcm_top,wire_length_um,1.02862e+06
