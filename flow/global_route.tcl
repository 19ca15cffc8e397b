source [file join [file dirname [info script]] stage_setup.tcl]

read_corner_libraries
read_db $results_dir/4_cts.odb
read_built_timing
hook after_read_design

set summary $reports_dir/5_1_global_summary.txt
file delete $summary

# global route
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $reports_dir/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack $summary "global route"

# repair on global routes, rerouting what changed
set hold_margin 5
global_route -start_incremental
repair_design
repair_outside_loops -setup -setup_margin $repair_setup_margin
pad_accumulate_branches $hold_margin {estimate_parasitics -global_routing}
repair_outside_loops -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports_dir/5_1_congestion_repaired.rpt

estimate_parasitics -global_routing
report_corner_slack $summary "repaired"
report_checks -path_delay max -corner ss -group_path_count 10 -digits 1 > $reports_dir/5_1_global_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -digits 1 >> $reports_dir/5_1_global_paths.rpt
report_design_area >> $summary
append_line $summary "hold buffers in accumulate loops [count_loop_hold_buffers]"

write_db $results_dir/5_1_global.odb
