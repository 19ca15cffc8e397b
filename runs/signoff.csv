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
