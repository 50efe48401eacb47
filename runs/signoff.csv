name,figure,value
lane,bench_lane_bits_per_cycle,32
lane,bench_x1_latency_cycles,12
lane,cell_area_um2,1629.18
lane,core_area_um2,2613.96
lane,die_area_um2,2657.2
lane,excepted_endpoints,556
lane,exceptions,29
lane,hold_slack_ns,0.01267
lane,max_delays_ns,4
lane,period_ns,0.8
lane,power_mw,1.96628
lane,setup_slack_ns,0.105308
lane,synth_cells,10387
lane,timed_endpoints,7308
lane,wire_length_um,47622.6
lane_1_1,bench_lane_bits_per_cycle,32
lane_1_1,bench_x1_latency_cycles,12
lane_1_1,cell_area_um2,1574.14
lane_1_1,core_area_um2,2613.96
lane_1_1,die_area_um2,2657.2
lane_1_1,excepted_endpoints,464
lane_1_1,exceptions,26
lane_1_1,hold_slack_ns,0.012869
lane_1_1,max_delays_ns,3
lane_1_1,period_ns,0.8
lane_1_1,power_mw,1.93365
lane_1_1,setup_slack_ns,0.100215
lane_1_1,synth_cells,9988
lane_1_1,timed_endpoints,7104
lane_1_1,wire_length_um,45269.4
lane_1_2,bench_lane_bits_per_cycle,32
lane_1_2,bench_x1_latency_cycles,12
lane_1_2,cell_area_um2,1574.14
lane_1_2,core_area_um2,2613.96
lane_1_2,die_area_um2,2657.2
lane_1_2,excepted_endpoints,464
lane_1_2,exceptions,26
lane_1_2,hold_slack_ns,0.012869
lane_1_2,max_delays_ns,3
lane_1_2,period_ns,0.8
lane_1_2,power_mw,1.93337
lane_1_2,setup_slack_ns,0.100215
lane_1_2,synth_cells,9988
lane_1_2,timed_endpoints,7104
lane_1_2,wire_length_um,45269.4
rtmr,bench_lane_bits_per_cycle,32
rtmr,bench_x1_latency_cycles,12
rtmr,cell_area_um2,1726.67
rtmr,core_area_um2,20450.8
rtmr,die_area_um2,20633.2
rtmr,excepted_endpoints,2734
rtmr,exceptions,26
rtmr,hold_slack_ns,0.014174
rtmr,max_delays_ns,3.15
rtmr,multicycles,10
rtmr,period_ns,0.8
rtmr,power_mw,13.1416
rtmr,setup_slack_ns,0.050745
rtmr,synth_cells,8824
rtmr,timed_endpoints,6594
rtmr,wire_length_um,132749
rtmr_1_1,bench_lane_bits_per_cycle,32
rtmr_1_1,bench_x1_latency_cycles,12
rtmr_1_1,cell_area_um2,1473.56
rtmr_1_1,core_area_um2,20450.8
rtmr_1_1,die_area_um2,20633.2
rtmr_1_1,excepted_endpoints,2218
rtmr_1_1,exceptions,26
rtmr_1_1,hold_slack_ns,0.016075
rtmr_1_1,max_delays_ns,3.15
rtmr_1_1,multicycles,10
rtmr_1_1,period_ns,0.8
rtmr_1_1,power_mw,12.9686
rtmr_1_1,setup_slack_ns,-0.036773
rtmr_1_1,synth_cells,6980
rtmr_1_1,timed_endpoints,5394
rtmr_1_1,wire_length_um,144323
rtmr_1_2,bench_lane_bits_per_cycle,32
rtmr_1_2,bench_x1_latency_cycles,12
rtmr_1_2,cell_area_um2,1697.24
rtmr_1_2,core_area_um2,20450.8
rtmr_1_2,die_area_um2,20633.2
rtmr_1_2,excepted_endpoints,2758
rtmr_1_2,exceptions,26
rtmr_1_2,hold_slack_ns,0.012052
rtmr_1_2,max_delays_ns,3.15
rtmr_1_2,multicycles,10
rtmr_1_2,period_ns,0.8
rtmr_1_2,power_mw,13.016
rtmr_1_2,setup_slack_ns,0.004118
rtmr_1_2,synth_cells,9032
rtmr_1_2,timed_endpoints,6550
rtmr_1_2,wire_length_um,124884
