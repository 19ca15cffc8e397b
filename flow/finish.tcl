source [file join [file dirname [info script]] stage_setup.tcl]

read_corner_libraries
read_db $results_dir/5_4_leakage.odb
read_built_timing
hook after_read_design

set summary $reports_dir/6_final_summary.txt
file delete $summary

proc count_masters {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# fill every row in each threshold's implant, plain fillers only since decaps after routing can break spacing to wires
set taps [count_masters $tap_master]
set filler_pattern FILLER*_ASAP7_75t_*
filler_placement $filler_pattern
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement
if {[count_masters $tap_master] != $taps} {
  error "finish: taps went from $taps to [count_masters $tap_master]"
}
append_line $summary "taps $taps, fillers [count_masters $filler_pattern]"

# final views, before extraction drops the router's patches
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog -remove_cells [list $filler_pattern $tap_master] $results_dir/final.v
write_sdc $results_dir/final.sdc

set drc_report $reports_dir/6_final_drc.rpt
drt::check_drc -output_file $drc_report
append_line $summary "drc markers [count_router_violations $drc_report]"
hook check_routed_wiring $summary
append_line $summary [format "signal wire %.0f um" [signal_wire_length]]

# timing and limits on extracted wires; the hand-off SPEF and both timing models come from this extraction, which
# stops on an open
extract_routed $results_dir/final.spef 0
report_corner_slack $summary "final"
file delete $reports_dir/6_final_clocks.txt
foreach corner {ss ff} {
  report_clock_latency -corner $corner -digits 1 >> $reports_dir/6_final_clocks.txt
  report_clock_skew -corner $corner -digits 1 >> $reports_dir/6_final_clocks.txt
}
report_clock_arrivals $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/6_final_limits.rpt
report_checks -path_delay max -corner ss -group_path_count 10 -digits 1 > $reports_dir/6_final_paths.rpt
report_checks -path_delay min -corner ss -group_path_count 10 -digits 1 >> $reports_dir/6_final_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -digits 1 >> $reports_dir/6_final_paths.rpt
report_design_area >> $summary
