proc is_buffer_or_inverter {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# input pins behind a register output, through buffers and inverters, each with its polarity
proc register_loads {register} {
  set leaves {}
  set gates {}
  set front [list [list [[$register findITerm QN] getNet] 0]]
  while {[llength $front] > 0} {
    set next {}
    foreach entry $front {
      lassign $entry net parity
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        lappend leaves [list port $parity 0 0]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        # scan inputs are rewired when the chains are stitched
        if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
          continue
        }
        if {[is_buffer_or_inverter $inst]} {
          lappend gates $inst
          lappend next [list [[signal_output $inst] getNet] [expr {$parity ^ [is_inverter $inst]}]]
        } else {
          lassign [location_of $inst] x y
          lappend leaves [list $iterm $parity $x $y]
        }
      }
    }
    set front $next
  }
  return [list $leaves $gates]
}

# split by location into groups of at most size, cutting across the longer side
proc split_loads {leaves size} {
  set count [llength $leaves]
  if {$count <= $size} {
    return [list $leaves]
  }
  set groups [expr {($count + $size - 1) / $size}]
  set xs [lmap leaf $leaves {lindex $leaf 2}]
  set ys [lmap leaf $leaves {lindex $leaf 3}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 2 : 3}]
  set sorted [lsort -integer -index $axis $leaves]
  set first_groups [expr {$groups / 2}]
  set first [expr {($count * $first_groups) / $groups}]
  return [concat \
    [split_loads [lrange $sorted 0 [expr {$first - 1}]] $size] \
    [split_loads [lrange $sorted $first end] $size]]
}

proc centre_of {leaves} {
  set x 0
  set y 0
  foreach leaf $leaves {
    set x [expr {$x + [lindex $leaf 2]}]
    set y [expr {$y + [lindex $leaf 3]}]
  }
  set count [llength $leaves]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc place_near {inst location} {
  lassign $location x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

proc clone_register {register size inverter} {
  set block [ord::get_db_block]
  lassign [register_loads $register] leaves gates
  set groups [split_loads $leaves $size]
  set name [$register getName]

  # the register keeps the group nearest to it
  lassign [location_of $register] x y
  set nearest 0
  set nearest_distance -1
  set index 0
  foreach group $groups {
    lassign [centre_of $group] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$nearest_distance < 0 || $distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
    incr index
  }

  # take the old buffer tree apart
  foreach leaf $leaves {
    [lindex $leaf 0] disconnect
  }
  foreach gate [lsort -unique $gates] {
    set output [[signal_output $gate] getNet]
    odb::dbInst_destroy $gate
    if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }

  set index 0
  foreach group $groups {
    set centre [centre_of $group]
    if {$index == $nearest} {
      set flop $register
      set output [[$flop findITerm QN] getNet]
    } else {
      set flop [odb::dbInst_create $block [$register getMaster] "${name}_clone$index"]
      foreach pin {CLK D SE} {
        [$flop findITerm $pin] connect [[$register findITerm $pin] getNet]
      }
      set output [odb::dbNet_create $block "${name}_clone${index}_QN"]
      [$flop findITerm QN] connect $output
      [$flop findITerm SI] connect $output
      place_near $flop $centre
    }
    set inverted ""
    foreach leaf $group {
      lassign $leaf iterm parity
      if {$parity} {
        if {$inverted eq ""} {
          set gate [odb::dbInst_create $block $inverter "${name}_clone${index}_inv"]
          [$gate findITerm A] connect $output
          set inverted [odb::dbNet_create $block "${name}_clone${index}_QN_n"]
          [$gate findITerm Y] connect $inverted
          place_near $gate $centre
        }
        $iterm connect $inverted
      } else {
        $iterm connect $output
      }
    }
    incr index
  }
  return [expr {[llength $groups] - 1}]
}

proc clone_registers {patterns limit report_file} {
  set block [ord::get_db_block]
  set inverter [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
  # one load is kept free for the scan input that stitching adds
  set size [expr {$limit - 1}]
  set registers {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend registers $inst
        break
      }
    }
  }
  set report [open $report_file w]
  puts $report "register loads clones"
  set cloned 0
  set clones 0
  foreach register $registers {
    set leaves [lindex [register_loads $register] 0]
    set loads [llength $leaves]
    if {$loads <= $size} {
      continue
    }
    if {[lsearch -index 0 $leaves port] >= 0} {
      puts $report "[$register getName] $loads 0 drives a port, left as it is"
      continue
    }
    set added [clone_register $register $size $inverter]
    puts $report "[$register getName] $loads $added"
    incr cloned
    incr clones $added
  }
  close $report
  puts "clone: [llength $registers] registers matched, $cloned cloned, $clones copies added"
  if {[llength $registers] == 0} {
    error "clone: no register matches $patterns"
  }
}

# Every matched register with more loads than the bound must end as exactly as many copies as its loads need, each
# copy with no more than the bound, and a register that every lane reads needs copies for the lane count at least.
proc check_clone_counts {patterns limit lane_patterns lanes} {
  set block [ord::get_db_block]
  set size [expr {$limit - 1}]
  set copies [dict create]
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set name [$inst getName]
    set original [regsub {_clone\d+$} $name ""]
    foreach pattern $patterns {
      if {[string match $pattern $original]} {
        dict lappend copies $original $inst
        break
      }
    }
  }
  set problems {}
  set lane_copies [expr {($lanes + $size - 1) / $size}]
  dict for {original insts} $copies {
    set loads 0
    set port 0
    foreach inst $insts {
      set leaves [lindex [register_loads $inst] 0]
      if {[lsearch -index 0 $leaves port] >= 0} {
        set port 1
      }
      if {[llength $leaves] > $size && !$port} {
        lappend problems "[$inst getName] drives [llength $leaves] loads"
      }
      incr loads [llength $leaves]
    }
    set need [expr {$port ? 1 : max(1, ($loads + $size - 1) / $size)}]
    if {[llength $insts] != $need} {
      lappend problems "$original has [llength $insts] copies for $loads loads, which need $need"
    }
    foreach pattern $lane_patterns {
      if {[string match $pattern $original] && [llength $insts] < $lane_copies} {
        lappend problems "$original has [llength $insts] copies for $lanes lanes, which need $lane_copies"
      }
    }
  }
  if {[llength $problems] > 0} {
    error "clone: [llength $problems] counts differ: [join [lrange $problems 0 9] {; }]"
  }
  puts "clone: counts checked on [dict size $copies] registers and their copies"
}

# the copies of each matched register, by original name
proc register_copies {patterns} {
  set copies [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set original [regsub {_clone\d+$} [$inst getName] ""]
    foreach pattern $patterns {
      if {[string match $pattern $original]} {
        dict lappend copies $original $inst
        break
      }
    }
  }
  return $copies
}

# the net of a copy that gives a load the parity it needs, or "" if the copy has none
proc copy_net {copy parity} {
  set output [[$copy findITerm QN] getNet]
  if {!$parity} {
    return $output
  }
  foreach iterm [$output getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_inverter $inst]} {
      return [[signal_output $inst] getNet]
    }
  }
  return ""
}

# Repair after the clone stage can split a gate into two that both read a copy, so the ECO moves such loads to the
# nearest copy of the same register that has room, on a net of the same polarity, and the wires of both nets are
# taken up to be routed again.
proc rebalance_copies {patterns limit} {
  set size [expr {$limit - 1}]
  set moved 0
  set over {}
  dict for {original insts} [register_copies $patterns] {
    if {[llength $insts] < 2} {
      continue
    }
    set counts [dict create]
    set all_leaves [dict create]
    foreach inst $insts {
      set leaves [lindex [register_loads $inst] 0]
      dict set counts $inst [llength $leaves]
      dict set all_leaves $inst $leaves
    }
    foreach inst $insts {
      set leaves [dict get $all_leaves $inst]
      while {[dict get $counts $inst] > $size} {
        set best ""
        foreach leaf $leaves {
          lassign $leaf iterm parity x y
          if {$iterm eq "port"} {
            continue
          }
          foreach other $insts {
            if {$other eq $inst || [dict get $counts $other] >= $size} {
              continue
            }
            set net [copy_net $other $parity]
            if {$net eq ""} {
              continue
            }
            lassign [location_of $other] ox oy
            set distance [expr {abs($ox - $x) + abs($oy - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
              set best [list $distance $leaf $other $net]
            }
          }
        }
        if {$best eq ""} {
          lappend over "[$inst getName] ([dict get $counts $inst] loads)"
          break
        }
        lassign $best distance leaf other net
        set iterm [lindex $leaf 0]
        puts [format "clone: %s/%s moved from %s to %s, %.1f um" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
          [$inst getName] [$other getName] [expr {double($distance) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
        set old_net [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        foreach touched [list $old_net $net] {
          if {[$touched getWire] ne "NULL"} {
            odb::dbWire_destroy [$touched getWire]
          }
        }
        set leaves [lsearch -all -inline -not -exact $leaves $leaf]
        dict incr counts $inst -1
        dict incr counts $other
        incr moved
      }
    }
  }
  if {[llength $over] > 0} {
    error "clone: no copy with room for the loads of [join $over {, }]"
  }
  return $moved
}
