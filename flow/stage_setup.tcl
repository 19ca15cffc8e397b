source [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

set rc_rules $platform_dir/rcx_patterns.rules
set pnr_sdc_file [setting FLOW_SDC $project_dir/constraints/flow_pnr.sdc]

# optional steps that a tool adds; the flow runs without them
proc hook {name args} {
  if {[info procs ::$name] eq ""} {
    return {}
  }
  return [::$name {*}$args]
}

# slow and fast corners, with the macros' only view in both
proc read_corner_libraries {} {
  foreach lef $::lef_files {
    read_lef $lef
  }
  define_corners ss ff
  foreach lib $::liberty_files {
    read_liberty -corner ss $lib
    read_liberty -corner ff [string map {_SS_ _FF_} $lib]
  }
}

# constraints behind a built tree, so port delays count from the mean clock arrival
proc read_built_timing {} {
  set ::clock_tree_built 1
  read_sdc $::pnr_sdc_file
  set_propagated_clock [all_clocks]
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# worst setup and hold of each corner, and the total over both
proc worst_slack_at {corner side} {
  set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no $side path at corner $corner"
  }
  return [tcl::mathfunc::min {*}[lmap path $paths {$path slack}]]
}

proc report_corner_slack {file label} {
  set out [open $file a]
  foreach corner {ss ff} {
    puts $out [format "%-14s %s  setup wns %7s  hold wns %7s" $label $corner \
      [ps [worst_slack_at $corner max]] [ps [worst_slack_at $corner min]]]
  }
  puts $out [format "%-14s setup tns %s  hold tns %s" $label \
    [ps [sta::total_negative_slack_cmd max]] [ps [sta::total_negative_slack_cmd min]]]
  close $out
}

# mean register clock arrival of each clock and corner
proc report_clock_arrivals {file} {
  set out [open $file a]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach corner {ss ff} {
      puts $out [format "%-10s %s  mean arrival %s ps" $name $corner [format %.1f [mean_clock_arrival $name $corner]]]
    }
  }
  close $out
}

# markers in a router report, one block of lines each
proc count_router_violations {file} {
  if {![file exists $file]} {
    error "no router report $file"
  }
  set report [open $file]
  set count 0
  foreach line [split [read $report] \n] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $report
  return $count
}

proc append_line {file text} {
  set out [open $file a]
  puts $out $text
  close $out
}

# extracted wires reach the timer through a SPEF, as at sign-off
proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::rc_rules {*}[hook extraction_options]
  write_spef $spef
  read_spef $spef
}

# routed signal wire in um
proc signal_wire_length {} {
  set block [ord::get_db_block]
  set length 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr length [$wire getLength]
    }
  }
  return [expr {$length / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}
