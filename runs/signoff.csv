name,figure,value
csie,bench_lanes,12
csie,bench_occasion_cycles,47892
csie,cell_area_um2,14777.6
csie,core_area_um2,34279.3
csie,die_area_um2,35944.2
csie,excepted_endpoints,8
csie,exceptions,10
csie,hold_slack_ns,0.00255
csie,lane_cycles,574704
csie,max_delays_ns,2.2221
csie,period_ns,0.7407
csie,power_mw,88.5466
csie,setup_slack_ns,0.004908
csie,synth_cells,78777
csie,timed_endpoints,69898
csie,wire_length_um,861286
csie16,bench_lanes,16
csie16,bench_occasion_cycles,35930
csie16,cell_area_um2,16237.8
csie16,core_area_um2,37613.3
csie16,die_area_um2,39356.2
csie16,excepted_endpoints,8
csie16,exceptions,10
csie16,hold_slack_ns,0.003479
csie16,lane_cycles,574880
csie16,max_delays_ns,2.2221
csie16,occasion_cycles,35930
csie16,period_ns,0.7407
csie16,power_mw,100.672
csie16,setup_slack_ns,0.009979
csie16,synth_cells,84758
csie16,timed_endpoints,79326
csie16,wire_length_um,956255
