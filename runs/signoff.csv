name,figure,value
cfr,bench_latency_clocks,53
cfr,bench_throughput_gsps,2.4576
cfr,cell_area_um2,14285.2
cfr,core_area_um2,24948.9
cfr,die_area_um2,25646.2
cfr,excepted_endpoints,0
cfr,exceptions,1
cfr,hold_slack_ns,0.003329
cfr,latency_spread_clocks,0
cfr,period_ns,0.8138
cfr,power_mw,107.562
cfr,setup_slack_ns,0.006124
cfr,synth_cells,97821
cfr,timed_endpoints,68479
cfr,wire_length_um,484763
cfr_rev1,bench_latency_clocks,53
cfr_rev1,bench_throughput_gsps,2.4576
cfr_rev1,cell_area_um2,14329.7
cfr_rev1,core_area_um2,24948.9
cfr_rev1,die_area_um2,25646.2
cfr_rev1,excepted_endpoints,0
cfr_rev1,exceptions,1
cfr_rev1,hold_slack_ns,0.00188
cfr_rev1,latency_clocks,53
cfr_rev1,latency_spread_clocks,0
cfr_rev1,period_ns,0.8138
cfr_rev1,power_mw,107.574
cfr_rev1,setup_slack_ns,0.00252
cfr_rev1,synth_cells,98178
cfr_rev1,timed_endpoints,68479
cfr_rev1,wire_length_um,490369
