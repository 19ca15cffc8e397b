source [file join [file dirname [info script]] stage_setup.tcl]

read_corner_libraries
read_db $results_dir/3_place.odb
read_sdc $pnr_sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
hook after_read_design

set summary $reports_dir/4_cts_summary.txt
file delete $summary

# a buffer at every switching port, and scan_en, free in the flow constraints, gets its buffer tree here
buffer_ports -inputs -outputs

# buffer_ports passes by an input whose only loads are kept cells, as axi_rst_n into its synchronizer
set block [ord::get_db_block]
set port_buffer BUFx2_ASAP7_75t_R
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_index 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || $net eq "NULL"} {
    continue
  }
  set unbuffered 0
  foreach iterm [$net getITerms] {
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set unbuffered 1
    }
  }
  if {$unbuffered} {
    insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
      -buffer_name "port_buffer_$port_index" -net_name "port_buffer_$port_index"
    puts "cts: [$bterm getName] buffered"
    incr port_index
  }
}
detailed_placement
estimate_parasitics -placement
repair_design

# memory clock gates
# Each memory is clocked through its own gate. The tree builder would hang the gates on a macro tree of their own,
# clocked well before the registers, so each gate's clock input is taken off before the tree is built and joined to
# the register tree afterwards, in the place of a leaf buffer.
set memory_gates {}
foreach cell [get_cells -filter {is_memory==1} *] {
  foreach pin [get_pins -of_objects $cell -filter {is_clock==true}] {
    set iterm [sta::sta_to_db_pin $pin]
    set driver ""
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} {
        set driver [$load getInst]
      }
    }
    if {$driver eq "" || ![regexp {^ICG} [[$driver getMaster] getName]]} {
      error "cts: [get_full_name $pin] is not driven by a clock gate"
    }
    if {$driver ni $memory_gates} {
      lappend memory_gates $driver
    }
  }
}
if {[llength $memory_gates] == 0} {
  error "cts: no memory clock gate found"
}
set memory_gate_roots {}
foreach gate $memory_gates {
  set clock_input [$gate findITerm CLK]
  lappend memory_gate_roots [list $gate [$clock_input getNet]]
  $clock_input disconnect
}

# trees
set_wire_rc -clock -layer M5
set tree_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set root_buffer BUFx24_ASAP7_75t_L
clock_tree_synthesis -buf_list $tree_buffers -root_buf $root_buffer -sink_clustering_size 24 \
  {*}[hook clock_tree_options]

proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_tree_buffer {inst} {
  return [regexp {^(BUF|CKBUF)} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [regexp {^ICG} [[$inst getMaster] getName]]
}

# leaf buffers below a root, through tree buffers, for those that drive a register
proc leaf_buffers {root} {
  set leaves {}
  set front [list $root]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      set registers 0
      set driver ""
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
          set driver $inst
        } elseif {[is_tree_buffer $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } elseif {![is_clock_gate $inst] && ![[$inst getMaster] isBlock]} {
          incr registers
        }
      }
      if {$registers > 0 && $driver ne "" && [is_tree_buffer $driver]} {
        lappend leaves $driver
      }
    }
    set front $next
  }
  return $leaves
}

proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "cts: [$inst getName] has no input"
}

# Each gate takes the place of a leaf buffer: it sits beside the memory's clock pin, has a leaf's drive, and is fed
# from the input net of a leaf near its memory, so the memory clock keeps step with the registers. The nearest leaf
# alone put a register file's gate on a net that the tree reaches late and that also fed a subband RAM's gate 64 um
# from its leaf, and the file's clock pins became the block's latest clk sinks, 17 ps after the latest of release
# 1.1 (run 18). So each gate tries the nearest leaf and the leaves within memory_feed_window of it whose input the
# clock reaches first, and keeps the one whose output it then reaches first at the slow corner; no leaf net feeds
# two gates.
set memory_feed_window 20
set memory_feed_trials 4
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set gate_master [[ord::get_db] findMaster $memory_gate_master]
if {$gate_master eq "NULL"} {
  error "cts: no master $memory_gate_master"
}
set gate_outputs [dict create]
set gate_insts [lmap entry $memory_gate_roots {lindex $entry 0}]
foreach cell [get_cells -hierarchical *] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst in $gate_insts} {
    dict set gate_outputs [$inst getName] [get_pins -of_objects $cell -filter {direction==output}]
  }
}
if {[dict size $gate_outputs] != [llength $memory_gate_roots]} {
  error "cts: [dict size $gate_outputs] of [llength $memory_gate_roots] memory gates found in the timer"
}
proc slow_rise {pin} {
  return [get_property $pin arrival_max_rise]
}
foreach entry $memory_gate_roots {
  lassign $entry gate root
  set pins {}
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      lappend pins $load
    }
  }
  lassign [centre_of [[lindex $pins 0] getBBox]] x y
  $gate swapMaster $gate_master
  $gate setLocation [expr {int($x)}] [expr {int($y)}]
  $gate setPlacementStatus PLACED
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set fed_nets {}
foreach entry $memory_gate_roots {
  lassign $entry gate root
  lassign [centre_of [$gate getBBox]] x y
  # once every leaf net feeds a gate, gates share them
  set leaves {}
  foreach shared {0 1} {
    foreach leaf [leaf_buffers $root] {
      set net [[buffer_input $leaf] getNet]
      if {!$shared && [$net getName] in $fed_nets} {
        continue
      }
      lassign [centre_of [$leaf getBBox]] leaf_x leaf_y
      set distance [expr {double(abs($leaf_x - $x) + abs($leaf_y - $y)) / $dbu}]
      lappend leaves [list $leaf $distance [slow_rise [get_pins [$leaf getName]/A]]]
    }
    if {[llength $leaves] > 0} {
      break
    }
    puts "cts: every leaf net below [$root getName] feeds a gate, so [$gate getName] shares one"
  }
  if {[llength $leaves] == 0} {
    error "cts: no leaf buffer below [$root getName]"
  }
  set nearest [lindex [lsort -real -index 1 $leaves] 0]
  set near {}
  foreach leaf $leaves {
    if {[lindex $leaf 1] <= [lindex $nearest 1] + $memory_feed_window && $leaf ne $nearest} {
      lappend near $leaf
    }
  }
  set trials [concat [list $nearest] [lrange [lsort -real -index 2 $near] 0 [expr {$memory_feed_trials - 1}]]]
  set output [dict get $gate_outputs [$gate getName]]
  set best ""
  foreach trial $trials {
    lassign $trial leaf distance
    [$gate findITerm CLK] connect [[buffer_input $leaf] getNet]
    estimate_parasitics -placement
    set arrival [slow_rise $output]
    [$gate findITerm CLK] disconnect
    puts [format "cts: [$gate getName] tried beside [$leaf getName], %.1f um, output at %.1f ps" $distance $arrival]
    if {$best eq "" || $arrival < [lindex $best 3] - 0.05
        || abs($arrival - [lindex $best 3]) <= 0.05 && $distance < [lindex $best 1]} {
      set best [list $leaf $distance [lindex $trial 2] $arrival]
    }
  }
  lassign $best leaf distance input_arrival arrival
  set net [[buffer_input $leaf] getNet]

  # A gate far from every free leaf reaches its memory late, which costs hold buffers on the memory's inputs and
  # their delay against setup. Where the macro allows it, the nets one level above the trial leaves are tried as
  # well, and the net that brings the gate's output nearest the registers' mean arrival is kept.
  if {$memory_feed_up && $arrival > [mean_clock_arrival [$root getName] ss] + $memory_feed_late} {
    set target [mean_clock_arrival [$root getName] ss]
    set error [expr {abs($arrival - $target)}]
    foreach trial $trials {
      set parent ""
      foreach iterm [[[buffer_input [lindex $trial 0]] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set parent [$iterm getInst]
        }
      }
      if {$parent eq "" || ![is_tree_buffer $parent]} {
        continue
      }
      set parent_net [[buffer_input $parent] getNet]
      [$gate findITerm CLK] connect $parent_net
      estimate_parasitics -placement
      set parent_arrival [slow_rise $output]
      [$gate findITerm CLK] disconnect
      puts [format "cts: [$gate getName] tried above [$parent getName], output at %.1f ps" $parent_arrival]
      if {abs($parent_arrival - $target) < $error} {
        set error [expr {abs($parent_arrival - $target)}]
        set net $parent_net
        set arrival $parent_arrival
        set leaf $parent
      }
    }
  }
  [$gate findITerm CLK] connect $net
  lappend fed_nets [$net getName]
  estimate_parasitics -placement
  puts [format "cts: [$gate getName] fed beside [$leaf getName], %.1f um (nearest leaf %.1f um), output at %.1f ps" \
    $distance [lindex $nearest 1] $arrival]
}
global_connect
detailed_placement

# the two trees, balanced at their mean register arrival
# The trees share no cell, and the smaller one is built far quicker, so buffers at its root hold it back to the
# other at the slow corner. The fast corner follows within the ratio of the two trees' delays, which is reported.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set clocks [lmap clock [all_clocks] {get_name $clock}]
proc arrival_gap {early late corner} {
  return [expr {[mean_clock_arrival $late $corner] - [mean_clock_arrival $early $corner]}]
}
lassign $clocks first second
if {[arrival_gap $first $second ss] > 0} {
  set early $first
  set late $second
} else {
  set early $second
  set late $first
}
set balance_index 0
set gap [arrival_gap $early $late ss]
while {$gap > $balance_tolerance} {
  set port [$block findBTerm $early]
  set root [$port getNet]
  set root_load ""
  foreach load [$root getITerms] {
    set root_load [$load getInst]
  }
  set location [centre_of [$root_load getBBox]]
  insert_buffer -buffer_cell $balance_buffer -net [get_nets [$root getName]] \
    -location [lmap value $location {expr {double($value) / $dbu}}] \
    -buffer_name "${early}_balance_$balance_index" -net_name "${early}_balance_$balance_index"
  estimate_parasitics -placement
  set previous $gap
  set gap [arrival_gap $early $late ss]
  puts [format "cts: $early held back by buffer %d, gap %.1f ps" $balance_index $gap]
  incr balance_index
  if {$gap < 0 && -$gap > $previous} {
    error "cts: the last balance buffer overshoots, pick a smaller one"
  }
  if {$balance_index > 40} {
    error "cts: $early still $gap ps early after 40 buffers"
  }
}
detailed_placement
set out [open $summary a]
foreach corner {ss ff} {
  puts $out [format "%-14s %s  %s behind %s by %.1f ps, %d balance buffers" "trees" $corner $late $early \
    [arrival_gap $early $late $corner] $balance_index]
}
close $out

# constraints again, now with port delays at the mean clock arrival
read_built_timing
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_corner_slack $summary "tree built"
set clock_report $reports_dir/4_cts_clocks.txt
file delete $clock_report
foreach corner {ss ff} {
  report_clock_latency -corner $corner -digits 1 >> $clock_report
  report_clock_skew -corner $corner -digits 1 >> $clock_report
}
report_clock_arrivals $summary

# repair at both corners
set hold_margin 5
repair_outside_loops -setup -setup_margin $repair_setup_margin
pad_accumulate_branches $hold_margin {estimate_parasitics -placement}
repair_outside_loops -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_corner_slack $summary "repaired"
report_checks -path_delay max -corner ss -group_path_count 10 -digits 1 > $reports_dir/4_cts_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -digits 1 >> $reports_dir/4_cts_paths.rpt
report_design_area >> $summary
append_line $summary "hold buffers in accumulate loops [count_loop_hold_buffers]"

write_db $results_dir/4_cts.odb
write_def $results_dir/4_cts.def
