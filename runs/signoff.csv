name,figure,value
lane,bench_lane_bits_per_cycle,32
lane,bench_x1_latency_cycles,11
lane,cell_area_um2,1585.82
lane,core_area_um2,2613.96
lane,die_area_um2,2657.2
lane,excepted_endpoints,6202
lane,exceptions,24
lane,hold_slack_ns,0.013432
lane,max_delays_ns,3
lane,period_ns,0.8
lane,power_mw,1.90411
lane,setup_slack_ns,0.106374
lane,synth_cells,9945
lane,timed_endpoints,7037
lane,wire_length_um,44362.5
rtmr,bench_lane_bits_per_cycle,32
rtmr,bench_x1_latency_cycles,11
rtmr,cell_area_um2,1083.89
rtmr,core_area_um2,20450.8
rtmr,die_area_um2,20633.2
rtmr,excepted_endpoints,1974
rtmr,exceptions,24
rtmr,hold_slack_ns,0.010288
rtmr,max_delays_ns,3.15
rtmr,multicycles,10
rtmr,period_ns,0.8
rtmr,power_mw,12.4594
rtmr,setup_slack_ns,0.022797
rtmr,synth_cells,5095
rtmr,timed_endpoints,4295
rtmr,wire_length_um,100793
