# cause of each late path by register: logic, wire, skew
proc report_path_causes {file} {
  report_failing_paths -format tsv -slack_max 50 -max_count 200 -file $file
}

# no noise buffers, which no limit asks for and which crowd the routes, and port buffers kept through repair
proc after_read_design {} {
  set_signoff_parts -noise_cures 0
  set_opt_config -keep_port_buffers 1
}

# the tree builder spends skew on timing unless it is bounded
proc clock_tree_options {} {
  return {-max_skew 25 -no_inverters}
}

# vias may stand inside the M4 pins of the memories, which the turned subband memories needed and run 11 kept
proc detailed_route_options {} {
  return {-via_in_pin_bottom_layer M4 -via_in_pin_top_layer M5}
}

# timing is still read on a layout with opens, which the router's markers report
proc extraction_options {} {
  return {-allow_connection_faults}
}

# opens, dead ends and rings by metal alone
proc check_routed_wiring {file} {
  set faults [check_wiring]
  set out [open $file a]
  puts $out "wiring faults $faults"
  close $out
}

# the last markers after the ECO's reroute
proc mend_route_markers {} {
  finish_route
}
