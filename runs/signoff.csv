name,figure,value
arf_lane,bench_lane_mpps,600.02
arf_lane,bench_verdict_latency_cycles,9
arf_lane,cell_area_um2,4185.12
arf_lane,core_area_um2,11955.6
arf_lane,die_area_um2,12062
arf_lane,excepted_endpoints,0
arf_lane,exceptions,2
arf_lane,hold_slack_ns,0.006066
arf_lane,period_ns,0.8333
arf_lane,power_mw,42.1653
arf_lane,setup_slack_ns,0.011569
arf_lane,synth_cells,29182
arf_lane,timed_endpoints,15838
arf_lane,wire_length_um,194376
arf_lane_eco1,bench_lane_mpps,600.02
arf_lane_eco1,bench_verdict_latency_cycles,9
arf_lane_eco1,cell_area_um2,4150.01
arf_lane_eco1,core_area_um2,11955.6
arf_lane_eco1,die_area_um2,12062
arf_lane_eco1,excepted_endpoints,0
arf_lane_eco1,exceptions,2
arf_lane_eco1,hold_slack_ns,0.005255
arf_lane_eco1,period_ns,0.8333
arf_lane_eco1,power_mw,42.1674
arf_lane_eco1,setup_slack_ns,0.010691
arf_lane_eco1,synth_cells,29519
arf_lane_eco1,timed_endpoints,15718
arf_lane_eco1,wire_length_um,195219
arf_top,bench_lane_mpps,600.02
arf_top,bench_verdict_latency_cycles,9
arf_top,cell_area_um2,2901.19
arf_top,core_area_um2,65902.5
arf_top,die_area_um2,66402.7
arf_top,excepted_endpoints,629
arf_top,exceptions,13
arf_top,hold_slack_ns,0.007915
arf_top,max_delays_ns,2.8333
arf_top,period_ns,0.8333
arf_top,power_mw,171.923
arf_top,setup_slack_ns,0.019046
arf_top,synth_cells,16033
arf_top,timed_endpoints,17681
arf_top,wire_length_um,258431
arf_top_eco1,bench_lane_mpps,600.02
arf_top_eco1,bench_verdict_latency_cycles,9
arf_top_eco1,cell_area_um2,2905.52
arf_top_eco1,core_area_um2,65902.5
arf_top_eco1,die_area_um2,66402.7
arf_top_eco1,excepted_endpoints,629
arf_top_eco1,exceptions,13
arf_top_eco1,hold_slack_ns,0.008651
arf_top_eco1,max_delays_ns,2.8333
arf_top_eco1,period_ns,0.8333
arf_top_eco1,power_mw,172.011
arf_top_eco1,setup_slack_ns,0.01322
arf_top_eco1,synth_cells,16033
arf_top_eco1,timed_endpoints,17681
arf_top_eco1,wire_length_um,258547
