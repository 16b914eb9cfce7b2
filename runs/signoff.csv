name,figure,value
bcm_lane,bench_latency_cycles,27
bcm_lane,bench_throughput_gbps,204.54
bcm_lane,cell_area_um2,10275.1
bcm_lane,core_area_um2,30490.4
bcm_lane,die_area_um2,31168.8
bcm_lane,excepted_endpoints,0
bcm_lane,exceptions,4
bcm_lane,hold_slack_ns,0.007569
bcm_lane,period_ns,1.25
bcm_lane,power_mw,28.2871
bcm_lane,setup_slack_ns,0.056242
bcm_lane,synth_cells,43578
bcm_lane,timed_endpoints,60726
bcm_lane,wire_length_um,594172
bcm_top,bench_latency_cycles,27
bcm_top,bench_server_first_latency_cycles,27
bcm_top,bench_throughput_gbps,204.54
bcm_top,cell_area_um2,16305.8
bcm_top,core_area_um2,208862
bcm_top,die_area_um2,210412
bcm_top,excepted_endpoints,8
bcm_top,exceptions,5
bcm_top,hold_slack_ns,0.013074
bcm_top,period_ns,1.25
bcm_top,power_mw,213.605
bcm_top,setup_slack_ns,0.013715
bcm_top,synth_cells,48752
bcm_top,timed_endpoints,95696
bcm_top,wire_length_um,1.07739e+06
