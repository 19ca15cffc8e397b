set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [expr {double([$die xMin]) / $dbu}]
set die_y [expr {double([$die yMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]

proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc port_width {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} {
    return 0
  }
  set width 0
  while {[$block findBTerm "$name\[$width\]"] ne "NULL"} {
    incr width
  }
  if {$width == 0} {
    error "pins: no port $name"
  }
  return $width
}

proc port_bits {names} {
  set bits {}
  foreach name $names {
    set width [port_width $name]
    if {$width == 0} {
      lappend bits $name
    } else {
      lappend bits {*}[bus_bits $name $width]
    }
  }
  return $bits
}

# track centre on a vertical layer nearest to x
proc on_track {layer x} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set origins [$grid getGridX]
  set first [lindex $origins 0]
  set pitch [expr {[lindex $origins 1] - $first}]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set step [expr {round(($x * $dbu - $first) / double($pitch))}]
  return [expr {($first + $step * $pitch) / double($dbu)}]
}

# spread over one edge, west to east, the layers taking turns
proc place_edge {bits y margin} {
  set count [llength $bits]
  set span [expr {$::die_right - $::die_x - 2 * $margin}]
  set pitch [expr {$span / ($count - 1)}]
  set index 0
  foreach bit $bits {
    set layer [lindex $::pin_layers [expr {$index % [llength $::pin_layers]}]]
    set x [on_track $layer [expr {$::die_x + $margin + $index * $pitch}]]
    place_pin -pin_name $bit -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

set north [port_bits {elem_data elem_valid elem_last elem_ready rpt_data rpt_valid rpt_last rpt_ready}]
set south [port_bits {
  s_axi_awaddr s_axi_awprot s_axi_awvalid s_axi_awready
  s_axi_wdata s_axi_wstrb s_axi_wvalid s_axi_wready
  s_axi_bresp s_axi_bvalid s_axi_bready
  s_axi_araddr s_axi_arprot s_axi_arvalid s_axi_arready
  s_axi_rdata s_axi_rresp s_axi_rvalid s_axi_rready
  irq clk axi_clk rst_n axi_rst_n scan_en scan_in scan_out
}]
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
set placed [llength [concat $north $south]]
if {$placed != $signal_ports} {
  error "pins: $placed of $signal_ports ports have a planned place"
}
place_edge $north $die_top 3.0
place_edge $south $die_y 3.0
puts "pins: [llength $north] north, [llength $south] south"
