run,netlist_cells,stage,wns_ps,tns_ps,hold_wns_ps,route_overflow,drc,utilization_pct,cell_area_um2
01_first_netlist,82485,placed,25.3,0.0,0.5,not run,not run,64.1,
02_accumulator_fences,85037,placed without fences,16.9,0.0,-3.5,not run,not run,,
02_accumulator_fences,85037,placed with fences,19.2,0.0,-4.0,0,not run,64.3,
03_make_flow,82238,floorplan,,,,,not run,62.0,13522.5
03_make_flow,82238,placed,12.5,0.0,4.5,0,not run,64.0,
04_make_flow,84527,floorplan,,,,,not run,62.0,13891.1
04_make_flow,84527,placed,27.5,0.0,-4.8,0,not run,64.2,14729.6
05_twelve_lanes,78711,floorplan,,,,,not run,62.0,12837.7
05_twelve_lanes,78711,placed,22.8,0.0,-5.1,3,not run,65.0,
06_clock_tree_and_route,84527,clock tree,-15.1,,-63.1,,not run,,
07_clock_tree_and_route,84527,clock tree,-6.8,-14.0,-10.7,,not run,66.8,
07_clock_tree_and_route,84527,global route,3.2,0.0,1.4,0,not run,68.0,
07_clock_tree_and_route,84527,detailed route,,,,,failed (no pin access),,
08_clock_tree_and_route,84527,clock tree,-0.5,-0.5,-3.7,,not run,66.9,
08_clock_tree_and_route,84527,global route,2.2,0.0,3.3,0,not run,67.4,
08_clock_tree_and_route,84527,detailed route,-3.1,-3.1,-1.9,,2663,,
08_clock_tree_and_route,84527,eco,-0.7,-0.7,4.1,,2720,67.6,
09_clock_tree_and_route,84527,detailed route,7.8,0.0,5.6,,2629,,
09_clock_tree_and_route,84527,eco,7.3,0.0,7.2,,2742,68.1,
10_subband_unturned,78711,floorplan,,,,,not run,62.0,12837.7
10_subband_unturned,78711,placed,23.7,0.0,-9.5,0,not run,64.4,
10_subband_unturned,78711,trial routed,11.6,0.0,1.4,0,0,,
11_routed_twelve_lanes,78711,clock tree,-0.6,-1.2,5.0,,not run,66.7,
11_routed_twelve_lanes,78711,global route,10.4,0.0,4.1,0,not run,67.3,
11_routed_twelve_lanes,78711,detailed route,11.9,0.0,4.5,,0,67.3,
11_routed_twelve_lanes,78711,final,11.9,0.0,4.5,,0,67.3,
12_signoff,78695,sign-off,15.1,0.0,3.4,0,0,67.7,14639.7
13_reset_and_arm,79840,sign-off,7.0,0.0,3.4,0,0,68.1,14764.0
14_power_and_drop,79840,sign-off,7.0,0.0,3.4,0,0,68.1,14764.0
15_release,79840,sign-off,7.0,0.0,3.4,0,0,68.1,14764.0
16_release_1_1,79840,sign-off,7.0,0.0,3.4,0,0,68.1,14764.0
17_power_recovery,78777,sign-off,5.4,0.0,2.8,0,0,68.0,14771.0
18_release_1_2,78777,sign-off,4.9,0.0,2.6,0,0,68.1,14777.6
19_csie16_placement,84429,floorplan,,,,,not run,62.0,13943.7
19_csie16_placement,84429,placed without spare gates on csie's grid,25.9,0.0,-7.3,not run,not run,,
19_csie16_placement,84429,placed with spare gates,25.0,0.0,-7.8,not run,not run,65,
20_csie16_first_pass,84429,global route,-45.2,-441.6,5.0,435,not run,67,
20_csie16_first_pass,84429,routed after eco,1.9,0.0,4.0,0,0,68,
20_csie16_first_pass,84429,sign-off,6.3,0.0,2.6,0,0,67.6,15897.1
21_csie16_closure_21a,84778,global route,10.3,0.0,4.3,563,not run,68,
21_csie16_closure_21a,84778,routed after eco,14.7,0.0,4.2,0,0,68,
21_csie16_closure_21b,84778,global route,-38.8,,4.9,2441,not run,68,
21_csie16_closure_21b,84778,routed after eco,8.9,0.0,5.7,0,0,68,
21_csie16_closure_21c,84778,global route,9.9,0.0,4.5,656,not run,68,
21_csie16_closure_21c,84778,routed after eco,-0.3,,4.1,0,0,68,
21_csie16_closure_21d,84778,global route,24.9,0.0,3.7,747,not run,68,
21_csie16_closure_21d,84778,routed after eco,31.0,0.0,4.4,0,0,68,
22_csie16_signoff,84758,sign-off,10.0,0.0,3.5,0,0,68.5,16237.8
23_release_2_0_csie,78777,sign-off,4.9,0.0,2.6,0,0,68.1,14777.6
23_release_2_0_csie16,84758,sign-off,10.0,0.0,3.5,0,0,68.5,16237.8
24_release_2_0_signed_csie,78777,sign-off,4.9,0.0,2.6,0,0,68.1,14777.6
24_release_2_0_signed_csie16,84758,sign-off,10.0,0.0,3.5,0,0,68.5,16237.8
25_release_2_1_csie,80294,sign-off,8.9,0.0,2.0,0,0,68.1,14776.0
25_release_2_1_csie16,84907,sign-off,11.1,0.0,4.2,0,0,68.6,16303.7
