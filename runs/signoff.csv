name,figure,value
csie,bench_lanes,12
csie,bench_occasion_cycles,47896
csie,cell_area_um2,14639.7
csie,core_area_um2,34279.3
csie,die_area_um2,35944.2
csie,excepted_endpoints,16
csie,exceptions,10
csie,hold_slack_ns,0.003356
csie,lane_cycles,574752
csie,max_delays_ns,2.2221
csie,period_ns,0.7407
csie,setup_slack_ns,0.015069
csie,synth_cells,78695
csie,timed_endpoints,69178
csie,wire_length_um,882940
