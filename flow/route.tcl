source [file join [file dirname [info script]] stage_setup.tcl]

read_corner_libraries
read_db $results_dir/5_1_global.odb
read_built_timing
hook after_read_design

set summary $reports_dir/5_route_summary.txt
file delete $summary

# detailed route, M8 and M9 left to the grid
set drc_report $reports_dir/5_route_drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report -verbose 1 \
  {*}[hook detailed_route_options]
hook check_routed_wiring $summary

write_db $results_dir/5_route.odb
write_def $results_dir/5_route.def

append_line $summary "router violations [count_router_violations $drc_report]"
append_line $summary [format "signal wire %.0f um" [signal_wire_length]]

# timing on extracted wires
extract_routed $results_dir/5_route.spef
report_corner_slack $summary "routed"
report_checks -path_delay max -corner ss -group_path_count 10 -digits 1 > $reports_dir/5_route_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -digits 1 >> $reports_dir/5_route_paths.rpt
