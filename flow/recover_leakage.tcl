source [file join [file dirname [info script]] stage_setup.tcl]

set start_time [clock seconds]
read_corner_libraries
read_db $results_dir/5_eco.odb
read_built_timing
hook after_read_design

set summary $reports_dir/5_4_leakage_summary.txt
set swap_file $reports_dir/5_4_leakage_swaps.txt
set limits_report $reports_dir/5_4_leakage_limits.rpt
set power_report $reports_dir/5_4_leakage_power.rpt
file delete $summary $swap_file $limits_report $power_report

# setup kept above the margin of the swaps, hold above the margin of the ECO stage's repair
set setup_margin [setting LEAKAGE_SETUP_MARGIN 10]
set hold_margin 4
set batch_size [setting LEAKAGE_BATCH 1000]
set max_rounds 200
set checks [list ss max $setup_margin ff max $setup_margin ss min $hold_margin ff min $hold_margin]

extract_routed $results_dir/5_4_leakage.spef

# leakage of each master, the value without a state condition, which the kit gives as the mean over states
proc read_cell_leakage {file} {
  set in [open $file rb]
  if {[string match *.gz $file]} {
    zlib push gunzip $in
  }
  set text [read $in]
  close $in
  if {![regexp {leakage_power_unit\s*:\s*"?1pW"?} $text]} {
    error "no leakage unit of 1pW in $file"
  }
  set leakage {}
  set cell ""
  set pattern {\n\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)|leakage_power\s*\(\s*\)\s*\{([^\}]*)\}}
  foreach {match name group} [regexp -all -inline $pattern $text] {
    if {$name ne ""} {
      set cell $name
      dict set leakage $cell 0.0
    } elseif {$cell ne "" && ![regexp {\mwhen\s*:} $group]} {
      if {![regexp {value\s*:\s*"?([-+0-9.eE]+)} $group -> value]} {
        error "unparsed leakage group of $cell in $file"
      }
      dict set leakage $cell [expr {[dict get $leakage $cell] + $value * 1e-12}]
    }
  }
  return $leakage
}

set leakage_ss {}
set leakage_tt {}
foreach lib $liberty_files {
  if {[string match *asap7sc7p5t_* [file tail $lib]]} {
    set leakage_ss [dict merge $leakage_ss [read_cell_leakage $lib]]
    set leakage_tt [dict merge $leakage_tt [read_cell_leakage [string map {_SS_ _TT_} $lib]]]
  }
}

# standard cells and the ones that may change threshold
# Taps and fillers are left out of the shares, as the SLVT share check does. Clock network cells are those
# that drive a clock, which takes in the tree buffers, the balance and memory clock buffers and the gates.
set ss_corner [sta::find_corner ss]
set cell_of {}
set vt_of {}
set swappable {}
set kept_reasons {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {![regexp {^(.+)_ASAP7_75t_(SL|L|R)$} $master -> base vt] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  dict set cell_of $name $cell
  dict set vt_of $name $vt
  set reason ""
  if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} {
    set reason "dont_touch"
  } elseif {[get_property $cell is_clock_gate]} {
    set reason "clock gate"
  } elseif {[get_property $cell is_sequential]} {
    set reason "sequential"
  } elseif {[string match TIE* $master]} {
    set reason "tie"
  } else {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "output" && [llength [get_property $pin clocks]] > 0} {
        set reason "clock network"
      }
    }
  }
  if {$reason eq ""} {
    lappend swappable $name
  } else {
    dict incr kept_reasons $reason
  }
}
set swappable [lsort $swappable]

proc vt_master {master vt} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master "_ASAP7_75t_$vt"
}

# census of threshold and leakage over the standard cells
proc census {} {
  set counts [dict create SL 0 L 0 R 0]
  set leakage_timer 0.0
  set leakage_lib_tt 0.0
  dict for {name cell} $::cell_of {
    set master [get_property $cell ref_name]
    regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt
    dict incr counts $vt
    set leakage_timer [expr {$leakage_timer + [lindex [sta::instance_power $cell $::ss_corner] 2]}]
    if {![dict exists $::leakage_tt $master]} {
      error "no TT leakage for $master"
    }
    set leakage_lib_tt [expr {$leakage_lib_tt + [dict get $::leakage_tt $master]}]
  }
  return [dict create counts $counts ss $leakage_timer tt $leakage_lib_tt]
}

# pins over their slew or capacitance limit
proc limit_violators {file} {
  report_check_types -max_slew -max_capacitance -violators > $file
  set in [open $file]
  set pins {}
  foreach line [split [read $in] \n] {
    if {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      dict set pins $pin 1
    } elseif {[string match *VIOLATED* $line]} {
      close $in
      error "unparsed limit line: $line"
    }
  }
  close $in
  return [lsort [dict keys $pins]]
}

proc violation_counts {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# every endpoint under its floor, or under the given least floor, with its slack in ps
proc low_endpoints {{least_floor -1e30}} {
  set low {}
  foreach {corner side floor} $::checks {
    set floor [expr {max($floor, $least_floor)}]
    foreach path_end [find_timing_paths -path_delay $side -corner $corner -slack_max $floor \
                        -group_path_count 1000000 -endpoint_path_count 1] {
      dict set low [list $corner $side [get_full_name [$path_end pin]]] \
        [list [expr {[$path_end slack] * 1e12}] $path_end $floor]
    }
  }
  return $low
}

# an endpoint is broken below its margin, or below its input slack where that was already under the margin
proc broken_endpoints {} {
  set broken {}
  dict for {key entry} [low_endpoints] {
    lassign $entry slack path_end floor
    if {[dict exists $::input_low $key]} {
      set floor [expr {min($floor, [dict get $::input_low $key])}]
    }
    if {$slack < $floor - $::leakage_slack_tolerance} {
      lappend broken $key $path_end
    }
  }
  return $broken
}

proc pin_instance {pin} {
  if {[catch {get_full_name [get_property $pin instance]} name]} {
    return ""
  }
  return $name
}

# A swap on the driver of a path cell's other input slows that cell's output slew, so with spare cells on the
# layout the drivers of the side inputs are candidates too.
proc side_input_drivers {cell beside_name} {
  upvar $beside_name beside
  foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $input]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set name [pin_instance $driver]
      if {$name ne ""} {
        dict set beside $name 1
      }
    }
  }
}

# cells on a data path, and the other cells on the nets of the path
proc path_cells {path_end} {
  set on_path {}
  set beside {}
  foreach pin [[$path_end path] pins] {
    set name [pin_instance $pin]
    if {$name ne ""} {
      dict set on_path $name 1
      if {$::leakage_side_inputs} {
        side_input_drivers [get_property $pin instance] beside
      }
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      foreach other [get_pins -quiet -of_objects $net] {
        set name [pin_instance $other]
        if {$name ne ""} {
          dict set beside $name 1
        }
      }
    }
  }
  return [list [dict keys $on_path] [dict keys $beside]]
}

# swapped cells on the net of a pin over its limit, else on the nets that feed its driver, as slew carries over
proc limit_cells {pin_name} {
  set pins [get_pins -quiet $pin_name]
  for {set level 0} {$level < 4 && [llength $pins] > 0} {incr level} {
    set found {}
    set drivers {}
    foreach pin $pins {
      set net [get_nets -quiet -of_objects $pin]
      set net_pins [expr {$net eq "" ? [list $pin] : [get_pins -quiet -of_objects $net]}]
      foreach other $net_pins {
        set name [pin_instance $other]
        if {$name ne "" && [dict exists $::history $name]} {
          dict set found $name 1
        }
        if {$name ne "" && [get_property $other direction] eq "output"} {
          lappend drivers [get_property $other instance]
        }
      }
    }
    if {[dict size $found] > 0} {
      return [dict keys $found]
    }
    set pins {}
    foreach driver $drivers {
      foreach pin [get_pins -of_objects $driver] {
        if {[get_property $pin direction] eq "input"} {
          lappend pins $pin
        }
      }
    }
  }
  return {}
}

# swap history of each cell, original master first
set history {}

proc swap {name vt} {
  set cell [dict get $::cell_of $name]
  set master [get_property $cell ref_name]
  set target [vt_master $master $vt]
  check_footprint $master $target
  if {![dict exists $::history $name]} {
    dict set ::history $name [list $master]
  }
  dict lappend ::history $name $target
  replace_cell $cell $target
  dict set ::vt_of $name $vt
}

proc revert {name} {
  set masters [dict get $::history $name]
  set previous [lindex $masters end-1]
  set masters [lrange $masters 0 end-1]
  if {[llength $masters] == 1} {
    dict unset ::history $name
  } else {
    dict set ::history $name $masters
  }
  replace_cell [dict get $::cell_of $name] $previous
  regexp {_ASAP7_75t_(SL|L|R)$} $previous -> vt
  dict set ::vt_of $name $vt
  dict set ::barred $name 1
  incr ::revert_count
}

# the threshold twins must share outline and pin shapes, or a swap would move metal under the wires
set checked_pairs {}
proc check_footprint {from to} {
  if {[dict exists $::checked_pairs "$from $to"]} {
    return
  }
  set db [ord::get_db]
  set master_from [$db findMaster $from]
  set master_to [$db findMaster $to]
  if {$master_to eq "NULL"} {
    error "no master $to for $from"
  }
  foreach master [list $master_from $master_to] {
    set shapes {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    lappend outlines [list [$master getWidth] [$master getHeight] [$master getSite] [lsort $shapes]]
  }
  if {[lindex $outlines 0] ne [lindex $outlines 1]} {
    error "$from and $to differ in outline or pin shapes"
  }
  dict set ::checked_pairs "$from $to" 1
}

# the cheapest swap to give back first, the one that saved least; with a threshold, only swaps of this batch
proc revert_choice {names savings {vt ""}} {
  set choice ""
  foreach name [lsort $names] {
    if {![dict exists $savings $name] || ![dict exists $::history $name]} {
      continue
    }
    if {$vt ne "" && [dict get $::vt_of $name] ne $vt} {
      continue
    }
    set saving [dict get $savings $name]
    if {$choice eq "" || $saving < $best} {
      set choice $name
      set best $saving
    }
  }
  return $choice
}

# take back swaps on each broken endpoint, one cell a path and round, until every endpoint is clean
proc repair_batch {batch_cells vt} {
  set rounds 0
  while {1} {
    set broken [broken_endpoints]
    set limit_pins {}
    if {[llength $broken] == 0} {
      if {[violation_counts] ne {0 0}} {
        foreach pin [limit_violators $::limits_report] {
          if {[lsearch -exact -sorted $::input_limit_pins $pin] < 0} {
            lappend limit_pins $pin
          }
        }
      }
      if {[llength $limit_pins] == 0} {
        break
      }
    }
    if {[incr rounds] > $::max_rounds} {
      error "no clean timing after $::max_rounds rounds of reverts"
    }
    set reverts {}
    foreach {key path_end} $broken {
      lassign [path_cells $path_end] on_path beside
      set choice [revert_choice $on_path $batch_cells $vt]
      if {$choice eq ""} {
        set choice [revert_choice $beside $batch_cells $vt]
      }
      if {$choice eq ""} {
        set choice [revert_choice [concat $on_path $beside] $::history_savings]
      }
      if {$choice eq ""} {
        lassign $key corner side pin
        report_checks -to $pin -path_delay $side -corner $corner -fields {input_pins nets} -digits 2
        error "endpoint $key broke with no swapped cell on its path"
      }
      dict set reverts $choice 1
    }
    foreach pin $limit_pins {
      set names [limit_cells $pin]
      if {[llength $names] == 0} {
        error "limit violation at $pin with no swapped cell on its net or the nets before it"
      }
      foreach name $names {
        dict set reverts $name 1
      }
    }
    foreach name [lsort [dict keys $reverts]] {
      revert $name
    }
  }
  return $rounds
}

# the input
set input_low {}
dict for {key entry} [low_endpoints 0] {
  dict set input_low $key [lindex $entry 0]
}
set input_violations [violation_counts]
set input_limit_pins [limit_violators $limits_report]
set before [census]
report_corner_slack $summary "before"
append_line $power_report "before"
report_power -corner ss >> $power_report

# swaps by leakage saved, in batches, first SLVT to LVT and then LVT to RVT
set history_savings {}
set revert_count 0
set batch_log {}
foreach {from to} {SL L L R} {
  set barred {}
  while {1} {
    set candidates {}
    foreach name $swappable {
      if {[dict get $vt_of $name] ne $from || [dict exists $barred $name]} {
        continue
      }
      set cell [dict get $cell_of $name]
      set slack 1e30
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "output"} {
          set pin_slack [get_property $pin slack_max]
          if {[string is double -strict $pin_slack] && $pin_slack < $slack} {
            set slack $pin_slack
          }
        }
      }
      if {$slack < $setup_margin} {
        continue
      }
      set master [get_property $cell ref_name]
      set ratio [expr {[dict get $leakage_ss [vt_master $master $to]] / [dict get $leakage_ss $master]}]
      set saving [expr {[lindex [sta::instance_power $cell $ss_corner] 2] * (1.0 - $ratio)}]
      if {$saving > 0} {
        lappend candidates [list $name $saving]
      }
    }
    if {[llength $candidates] == 0} {
      break
    }
    set batch_cells {}
    foreach candidate [lrange [lsort -real -decreasing -index 1 $candidates] 0 [expr {$batch_size - 1}]] {
      lassign $candidate name saving
      swap $name $to
      dict set batch_cells $name $saving
      dict set history_savings $name $saving
    }
    set reverts_before $revert_count
    set rounds [repair_batch $batch_cells $to]
    lappend batch_log [format "%s->%s batch of %d: %d kept, %d reverted in %d rounds" $from $to \
      [dict size $batch_cells] [expr {[dict size $batch_cells] - ($revert_count - $reverts_before)}] \
      [expr {$revert_count - $reverts_before}] $rounds]
    puts [lindex $batch_log end]
  }
}

# the result
set after [census]
set output_violations [violation_counts]
set output_limit_pins [limit_violators $limits_report]
report_corner_slack $summary "after"
append_line $power_report "after"
report_power -corner ss >> $power_report

set swap_types {}
set swap_masters {}
set swap_count 0
set out [open $swap_file w]
puts $out "instance original final"
foreach name [lsort [dict keys $history]] {
  set masters [dict get $history $name]
  set original [lindex $masters 0]
  set final [lindex $masters end]
  if {$original eq $final} {
    continue
  }
  puts $out "$name $original $final"
  incr swap_count
  regexp {_ASAP7_75t_(SL|L|R)$} $original -> from
  regexp {_ASAP7_75t_(SL|L|R)$} $final -> to
  dict incr swap_types "$from->$to"
  dict incr swap_masters "$original -> $final"
}
close $out

proc share_line {label result} {
  set counts [dict get $result counts]
  set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
  set line [format "%-7s %6d cells" $label $total]
  foreach vt {SL L R} {
    append line [format "  %s %6d %5.1f%%" [dict get {SL SLVT L LVT R RVT} $vt] [dict get $counts $vt] \
                   [expr {100.0 * [dict get $counts $vt] / $total}]]
  }
  return $line
}

proc reduction {before after} {
  return [format "%.1f%%" [expr {100.0 * (1.0 - $after / $before)}]]
}

set out [open $summary a]
puts $out "setup margin $setup_margin ps at ss and ff, hold margin $hold_margin ps at ss and ff, batches of $batch_size"
puts $out "swaps $swap_count"
foreach type {SL->L L->R SL->R} {
  puts $out [format "swaps %-5s %6d" $type [expr {[dict exists $swap_types $type] ? [dict get $swap_types $type] : 0}]]
}
foreach pair [lsort [dict keys $swap_masters]] {
  puts $out [format "swap %-48s %6d" $pair [dict get $swap_masters $pair]]
}
puts $out "reverts $revert_count"
dict for {reason count} $kept_reasons {
  puts $out "not swapped, $reason: $count cells"
}
puts $out "standard cells: every cell of the R, L and SL libraries but taps and fillers"
puts $out [share_line before $before]
puts $out [share_line after $after]
puts $out [format "leakage ss timer standard cells %.4f mW before, %.4f mW after, %s lower" \
  [expr {[dict get $before ss] * 1e3}] [expr {[dict get $after ss] * 1e3}] \
  [reduction [dict get $before ss] [dict get $after ss]]]
puts $out [format "leakage tt liberty standard cells %.4f mW before, %.4f mW after, %s lower" \
  [expr {[dict get $before tt] * 1e3}] [expr {[dict get $after tt] * 1e3}] \
  [reduction [dict get $before tt] [dict get $after tt]]]
puts $out "max slew violations [lindex $input_violations 0] before, [lindex $output_violations 0] after"
puts $out "max capacitance violations [lindex $input_violations 1] before, [lindex $output_violations 1] after"
foreach line $batch_log {
  puts $out $line
}
close $out

# no endpoint may end with a negative slack that the input did not have
set new_negative {}
dict for {key entry} [low_endpoints 0] {
  set slack [lindex $entry 0]
  if {$slack < 0 && (![dict exists $input_low $key] || $slack < [dict get $input_low $key])} {
    lappend new_negative "$key [format %.1f $slack]"
  }
}
set new_limit_pins {}
foreach pin $output_limit_pins {
  if {[lsearch -exact -sorted $input_limit_pins $pin] < 0} {
    lappend new_limit_pins $pin
  }
}
append_line $summary "run time [expr {[clock seconds] - $start_time}] s"
if {[llength $new_negative] > 0} {
  error "leakage recovery left [llength $new_negative] new negative endpoints, such as [lindex $new_negative 0]"
}
if {[llength $new_limit_pins] > 0} {
  error "leakage recovery left [llength $new_limit_pins] new limit violations, such as [lindex $new_limit_pins 0]"
}

write_db $results_dir/5_4_leakage.odb
write_def $results_dir/5_4_leakage.def
