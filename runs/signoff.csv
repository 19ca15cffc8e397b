name,figure,value
csie,bench_lanes,12
csie,bench_occasion_cycles,47892
csie,cell_area_um2,14776
csie,core_area_um2,34279.3
csie,die_area_um2,35944.2
csie,excepted_endpoints,8
csie,exceptions,10
csie,hold_slack_ns,0.001975
csie,lane_cycles,574704
csie,max_delays_ns,2.2221
csie,period_ns,0.7407
csie,power_mw,89.1167
csie,setup_slack_ns,0.00893
csie,synth_cells,80294
csie,timed_endpoints,69842
csie,wire_length_um,877323
csie16,bench_lanes,16
csie16,bench_occasion_cycles,35930
csie16,cell_area_um2,16303.7
csie16,core_area_um2,37613.3
csie16,die_area_um2,39356.2
csie16,excepted_endpoints,8
csie16,exceptions,10
csie16,hold_slack_ns,0.004242
csie16,lane_cycles,574880
csie16,max_delays_ns,2.2221
csie16,occasion_cycles,35930
csie16,period_ns,0.7407
csie16,power_mw,100.737
csie16,setup_slack_ns,0.011149
csie16,synth_cells,84907
csie16,timed_endpoints,79414
csie16,wire_length_um,972660
