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
# with allow_opens 0 the extraction stops on an open instead of reading timing around it
proc extract_routed {spef {allow_opens 1}} {
  if {$allow_opens} {
    extract_parasitics -ext_model_file $::rc_rules {*}[hook extraction_options]
  } else {
    extract_parasitics -ext_model_file $::rc_rules
  }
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

# nets of the accumulate loops: downstream of a register file's read data and upstream of its write data
proc is_combinational {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential]}]
}

proc accumulate_loop_nets {} {
  set forward [dict create]
  set backward [dict create]
  set front {}
  set back {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $::lane_master_pattern [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[string match rdata_out* $pin]} {
        lappend front $net
      } elseif {[string match wdata_in* $pin]} {
        lappend back $net
      }
    }
  }
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      if {[dict exists $forward $net]} {
        continue
      }
      dict set forward $net 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_combinational $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  while {[llength $back] > 0} {
    set next {}
    foreach net $back {
      if {[dict exists $backward $net]} {
        continue
      }
      dict set backward $net 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [is_combinational $inst]} {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend next [$input getNet]
            }
          }
        }
      }
    }
    set back $next
  }
  set loop {}
  foreach net [dict keys $forward] {
    if {[dict exists $backward $net] && ![$net isSpecial]} {
      lappend loop $net
    }
  }
  return $loop
}

# timing repair with the accumulate loops' nets left alone, so that no hold buffer lands in a loop: the setup
# repair takes hold into account as well
proc repair_outside_loops {args} {
  set loop [accumulate_loop_nets]
  set kept {}
  foreach net $loop {
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend kept $net
    }
  }
  puts "repair: [llength $loop] accumulate loop nets left alone"
  repair_timing {*}$args
  foreach net $kept {
    $net setDoNotTouch 0
  }
}

# cells that hold repair put into an accumulate loop, which must stay at zero
proc count_loop_hold_buffers {} {
  set count 0
  foreach net [accumulate_loop_nets] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match hold* [[$iterm getInst] getName]]} {
        incr count
      }
    }
  }
  return $count
}

# Hold into a register file's write data is padded on the branch from the registers that feed the add, never in
# the loop from its read data: a buffer goes behind the path's start register, each round, until every write data
# pin meets hold with the margin at both corners
proc pad_accumulate_branches {margin parasitics {rounds 10}} {
  set block [ord::get_db_block]
  set loop [dict create]
  foreach net [accumulate_loop_nets] {
    dict set loop [$net getName] 1
  }
  set pins {}
  foreach cell [get_cells -filter "ref_name =~ $::lane_master_pattern" *] {
    foreach pin [get_pins -of_objects $cell] {
      if {[string match wdata_in* [get_property $pin lib_pin_name]]} {
        lappend pins $pin
      }
    }
  }
  if {[llength $pins] == 0} {
    error "hold: no write data pin of a register file"
  }
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    set starts [dict create]
    foreach corner {ff ss} {
      foreach path [find_timing_paths -path_delay min -corner $corner -to $pins -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $margin] {
        set start [get_property $path startpoint]
        set net [get_nets -of_objects $start]
        set name [get_full_name $net]
        if {[dict exists $loop [[sta::sta_to_db_net $net] getName]]} {
          error "hold: [get_full_name [get_property $path endpoint]] misses hold from the loop's own net $name"
        }
        dict set starts $name $net
      }
    }
    if {[dict size $starts] == 0} {
      break
    }
    foreach name [lsort [dict keys $starts]] {
      insert_buffer -buffer_cell $::branch_pad_master -net [dict get $starts $name] \
        -buffer_name "branch_pad_$added" -net_name "branch_pad_$added"
      incr added
    }
    detailed_placement
    {*}$parasitics
    puts "hold: round $round padded [dict size $starts] start nets"
  }
  puts "hold: $added branch pads into the accumulate adds"
  return $added
}
