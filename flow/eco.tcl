source [file join [file dirname [info script]] stage_setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/clone.tcl

read_corner_libraries
read_db $results_dir/5_route.odb
read_built_timing
hook after_read_design

set summary $reports_dir/5_eco_summary.txt
file delete $summary

extract_routed $results_dir/5_route.spef
report_corner_slack $summary "routed"

# repair on extracted wires, then reroute the nets that changed
set hold_margin 4
global_route -start_incremental
repair_design
repair_outside_loops -setup -setup_margin 2
pad_accumulate_branches $hold_margin {}
repair_outside_loops -hold -hold_margin $hold_margin
append_line $summary "loads moved between register copies [rebalance_copies $clone_register_patterns $clone_fanout_limit]"
detailed_placement
check_placement
global_route -end_incremental

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports_dir/5_eco_route_drc.rpt \
  -verbose 1 {*}[hook detailed_route_options]
hook mend_route_markers
hook check_routed_wiring $summary
set drc_report $reports_dir/5_eco_drc.rpt
drt::check_drc -output_file $drc_report

write_db $results_dir/5_eco.odb
write_def $results_dir/5_eco.def
append_line $summary "router violations [count_router_violations $drc_report]"
append_line $summary [format "signal wire %.0f um" [signal_wire_length]]

extract_routed $results_dir/5_eco.spef
report_corner_slack $summary "after eco"
report_design_area >> $summary
append_line $summary "hold buffers in accumulate loops [count_loop_hold_buffers]"
