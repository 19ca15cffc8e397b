proc is_sync_flop {inst} {
  return [string match $::sync_master_pattern [[$inst getMaster] getName]]
}

proc scan_candidate {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match DFFHQN* $name] && ![is_sync_flop $inst]}]
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "scan: [$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

proc output_net {inst pin} {
  set net [pin_net $inst $pin]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    [$inst findITerm $pin] connect $net
  }
  return $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# flops with QN only; the master has more pins, so each flop is built anew under its own name
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set scan [[ord::get_db] findMaster $::scan_master]
  set scan_enable [port_net scan_en]
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[is_sync_flop $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[[$inst getMaster] isSequential] && ![string match ICG* $master_name] && ![scan_candidate $inst]} {
      error "scan: [$inst getName] is a $master_name, which has no scan twin"
    }
    if {![scan_candidate $inst]} {
      continue
    }
    set name [$inst getName]
    set clock [pin_net $inst CLK]
    set data [pin_net $inst D]
    set output [output_net $inst QN]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan $name]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm D] connect $data
    [$flop findITerm QN] connect $output
    [$flop findITerm SE] connect $scan_enable
    # si holds the flop's own output until stitching, so no tie net draws the placer
    [$flop findITerm SI] connect $output
    incr count
  }
  puts "scan: $count flops swapped to $::scan_master"
  return $count
}

proc is_clock_buffer {master_name} {
  return [regexp {^(BUF|INV|CKINV|HB)} $master_name]
}

# port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {inst} {
  set net [pin_net $inst CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set gate [$driver getInst]
    set master_name [[$gate getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [pin_net $gate CLK]
    } elseif {[is_clock_buffer $master_name]} {
      set net [pin_net $gate A]
    } else {
      return ""
    }
  }
  return ""
}

proc location_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_location {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# nearest neighbour from a start point
proc order_greedy {items start} {
  set order {}
  lassign $start x y
  while {[llength $items] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    lappend order [lindex $item 0]
    set x [lindex $item 1]
    set y [lindex $item 2]
    set items [lreplace $items $best $best]
  }
  return $order
}

# up the west half of a strip and back down the east half, so both ends are near the south edge
proc order_strip {items} {
  set by_x [lsort -integer -index 1 $items]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  set order {}
  foreach item [concat $west $east] {
    lappend order [lindex $item 0]
  }
  return $order
}

proc connect_chain {index flops} {
  set previous [port_net "scan_in\[$index\]"]
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $flop QN]
  }
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  # drop the tie that held the port low in the netlist
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old
    }
  }
}

proc stitch_scan_chains {report_file} {
  set block [ord::get_db_block]
  set axi {}
  set core {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set root [clock_root $inst]
    lassign [location_of $inst] x y
    switch -- $root {
      axi_clk { lappend axi [list $inst $x $y] }
      clk { lappend core [list $inst $x $y] }
      default { error "scan: [$inst getName] has no clock port behind it (found '$root')" }
    }
  }
  set chains [list [order_greedy $axi [port_location "scan_in\[0\]"]]]
  set strips [expr {$::scan_chains - 1}]
  set by_x [lsort -integer -index 1 $core]
  set total [llength $by_x]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {($total * $strip) / $strips}]
    set last [expr {($total * ($strip + 1)) / $strips - 1}]
    lappend chains [order_strip [lrange $by_x $first $last]]
  }
  set report [open $report_file w]
  puts $report "chain clock length first last"
  set index 0
  foreach flops $chains {
    if {[llength $flops] == 0} {
      error "scan: chain $index is empty"
    }
    connect_chain $index $flops
    set clock [expr {$index == 0 ? "axi_clk" : "clk"}]
    puts $report "$index $clock [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
    incr index
  }
  close $report
  puts "scan: [llength $axi] axi_clk and [llength $core] clk flops in $index chains"
}
