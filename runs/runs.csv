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
