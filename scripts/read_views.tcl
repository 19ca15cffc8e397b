# TOP=csie|csie16 VIEWS_CORNER=ss|ff openroad -exit scripts/read_views.tcl, or the same with sta
# OpenROAD also reads the abstract, links the top to the abstract and, with VIEWS_ROUTE=1, routes every pin of the
# instance out to a small die around it.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top [setting TOP csie]
set views_dir [setting VIEWS_DIR views]
set corner [setting VIEWS_CORNER ss]
set work_dir [setting VIEWS_WORK build/read_views]
set platform_dir [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set corner_name [dict get {ss SS ff FF} $corner]
file mkdir $work_dir

# every view is needed, whichever tool reads them
set pin_file $views_dir/${top}_pins.csv
set abstract $views_dir/$top.lef
set model_file $views_dir/${top}_$corner.lib
foreach view [list $pin_file $abstract $model_file] {
  if {![file readable $view]} {
    error "read_views: no view $view"
  }
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# pin file rows by name
set pin_rows {}
set north {}
set signal_count 0
set csv [open $pin_file]
foreach line [split [read $csv] \n] {
  if {$line eq "" || [string match "#*" $line] || [string match "pin,*" $line]} {
    continue
  }
  set fields [split $line ,]
  lassign $fields name direction side layer x y
  if {[llength $fields] != 8 || ![string is double -strict $x] || ![string is double -strict $y] ||
      $side ni {north south area}} {
    error "read_views: unreadable line in $pin_file: $line"
  }
  dict lappend pin_rows $name [list $direction $side $layer $x $y]
  if {$side ne "area"} {
    incr signal_count
  }
  if {$side eq "north"} {
    lappend north [list $x $name]
  }
}
close $csv

# north edge against the receiver partition's order
set order {}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend order "elem_data\[$bit\]"
}
lappend order elem_valid elem_last elem_ready
for {set bit 0} {$bit < 64} {incr bit} {
  lappend order "rpt_data\[$bit\]"
}
lappend order rpt_valid rpt_last rpt_ready
set placed [lmap pin [lsort -real -index 0 $north] {lindex $pin 1}]
puts "pin file: [dict size $pin_rows] pins ($signal_count signal pins), [llength $placed] on the north edge,\
  [expr {$placed eq $order ? "in" : "NOT in"}] the receiver partition's order"
if {$placed ne $order} {
  error "read_views: the north pins of $pin_file are out of the receiver partition's order"
}

# abstract
if {[info commands read_lef] ne ""} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $abstract
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} {
    error "read_views: $abstract has no macro $top"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [$master getWidth]
  set height [$master getHeight]
  puts [format "abstract: %.3f x %.3f um, %d pins" [expr {$width / double($dbu)}] \
    [expr {$height / double($dbu)}] [llength [$master getMTerms]]]

  set pin_boxes {}
  set missing {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        dict lappend pin_boxes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend shapes [format "%s %.3f %.3f" $layer [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      }
    }
    set rows [expr {[dict exists $pin_rows $name] ? [dict get $pin_rows $name] : {}}]
    if {[lsort $shapes] ne [lsort [lmap row $rows {join [lrange $row 2 4]}]]} {
      lappend missing $name
    }
  }
  puts "abstract pins not in the pin file with the same layer and centre: [expr {[llength $missing] ? $missing : "none"}]"
  if {[llength $missing] || [llength [$master getMTerms]] != [dict size $pin_rows]} {
    error "read_views: the abstract's [llength [$master getMTerms]] pins and the pin file's [dict size $pin_rows] disagree"
  }

  set obstructions {}
  foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    set pins [expr {[dict exists $pin_boxes $layer] ? [dict get $pin_boxes $layer] : {}}]
    set area 0.0
    foreach box $boxes {
      lassign $box x_min y_min x_max y_max
      set area [expr {$area + double($x_max - $x_min) * ($y_max - $y_min)}]
    }
    # overlaps between obstructions, and the nearest obstruction to each pin
    set overlaps 0
    foreach first $boxes {
      foreach second $boxes {
        lassign $first a_x_min a_y_min a_x_max a_y_max
        lassign $second b_x_min b_y_min b_x_max b_y_max
        if {$first ne $second && $a_x_min < $b_x_max && $b_x_min < $a_x_max && $a_y_min < $b_y_max && $b_y_min < $a_y_max} {
          incr overlaps
        }
      }
    }
    set clearance ""
    set off_edge 0
    foreach pin $pins {
      lassign $pin p_x_min p_y_min p_x_max p_y_max
      if {$p_y_min != 0 && $p_y_max != $height} {
        incr off_edge
      }
      foreach box $boxes {
        lassign $box x_min y_min x_max y_max
        set dx [expr {max(0, $x_min - $p_x_max, $p_x_min - $x_max)}]
        set dy [expr {max(0, $y_min - $p_y_max, $p_y_min - $y_max)}]
        set gap [expr {hypot($dx, $dy) / $dbu}]
        if {$clearance eq "" || $gap < $clearance} {
          set clearance $gap
        }
      }
    }
    puts [format "abstract %s: %d obstructions over %.4f%% of the outline, %d overlapping, %d pins (%d off the edge),\
      nearest obstruction to a pin %s um" $layer [llength $boxes] [expr {100.0 * $area / (double($width) * $height)}] \
      [expr {$overlaps / 2}] [llength $pins] $off_edge [expr {$clearance eq "" ? "-" : [format %.3f $clearance]}]]
  }
}

# timing model
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner_name}_nldm_220122.lib.gz
read_liberty $model_file
set cell [get_lib_cells ${top}_$corner/$top]
if {$cell eq ""} {
  error "read_views: $model_file has no cell $top"
}
set ports [get_lib_pins ${top}_$corner/$top/*]
set bits [lsearch -all -inline -not [lmap port $ports {expr {[$port is_bus] ? "" : [get_name $port]}}] ""]
set roles {}
foreach arc [join [get_timing_edges -of_objects $cell]] {
  dict incr roles [$arc role]
}
puts "${top}_$corner.lib: [llength $bits] pins, [tcl::mathop::+ {*}[dict values $roles]] arcs ($roles)"
if {[llength $bits] != $signal_count} {
  error "read_views: the model has [llength $bits] pins and the pin file $signal_count signal pins"
}

# clock pins from the model's text: load, and insertion at 0 ps input transition
set model [open $model_file]
set text [read $model]
close $model
proc first_value {text start} {
  set at [string first "values(\"" $text $start]
  set value [string range $text [expr {$at + 8}] [expr {[string first , $text $at] - 1}]]
  if {$start < 0 || $at < 0 || ![string is double -strict $value]} {
    error "read_views: no clock tree path value in $::model_file"
  }
  return $value
}
foreach clock {clk axi_clk} {
  set start [string first "pin(\"$clock\")" $text]
  if {$start < 0 || ![regexp {capacitance : ([0-9.]+);} [string range $text $start end] -> load]} {
    error "read_views: no clock pin $clock with a load in $model_file"
  }
  set end [string first "pin(\"" $text [expr {$start + 1}]]
  set pin_text [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
  set insertion [lmap type {min max} {first_value $pin_text [string first "timing_type : ${type}_clock_tree_path" $pin_text]}]
  puts "${top}_$corner.lib: $clock $load fF, insertion [join $insertion " to "] ps"
}

# a top of one instance, linked to the model and, in OpenROAD, to the abstract
set names {}
set declarations {}
foreach port $ports {
  if {[$port is_bus_bit]} {
    continue
  }
  set name [get_name $port]
  set direction [get_property $port direction]
  if {[$port is_bus]} {
    set bus_width [llength [lsearch -all -glob $bits "$name\\\[*"]]
    lappend declarations "  $direction \[[expr {$bus_width - 1}]:0\] $name;"
  } else {
    lappend declarations "  $direction $name;"
  }
  lappend names $name
}
set top_file [open $work_dir/views_top.v w]
puts $top_file "module views_top ([join $names {, }]);"
puts $top_file [join $declarations \n]
puts $top_file "  $top u_$top ("
puts $top_file [join [lmap name $names {format "    .%s(%s)" $name $name}] ",\n"]
puts $top_file "  );"
puts $top_file "endmodule"
close $top_file
read_verilog $work_dir/views_top.v
link_design views_top

# the block's port budgets, clocks ideal at the top so that the model's insertion counts as balanced
create_clock -name clk -period 740.7 [get_ports clk]
create_clock -name axi_clk -period 1481.4 -waveform {0 740.7} [get_ports axi_clk]
set_clock_uncertainty -setup 22 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

set groups {
  "stream inputs"  clk     300 in  {elem_valid elem_data[*] elem_last rpt_ready scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                                     scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]
                                     scan_in[13] scan_in[14] scan_in[15]}
  "stream outputs" clk     300 out {elem_ready rpt_valid rpt_data[*] rpt_last scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                                     scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                                     scan_out[12] scan_out[13] scan_out[14] scan_out[15]}
  "AXI inputs"     axi_clk 740 in  {s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
                                     s_axi_bready s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready}
  "AXI outputs"    axi_clk 740 out {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*]
                                     s_axi_rresp[*] s_axi_rvalid irq}
  "scan input 0"   axi_clk 300 in  {scan_in[0]}
  "scan output 0"  axi_clk 300 out {scan_out[0]}
}
foreach {label clock budget side patterns} $groups {
  set group [get_ports $patterns]
  if {$side eq "in"} {
    set_input_delay -max $budget -clock $clock $group
    set_input_delay -min 0 -clock $clock $group
  } else {
    set_output_delay -max $budget -clock $clock $group
    set_output_delay -min 0 -clock $clock $group
  }
}
set_case_analysis 0 [get_ports scan_en]

# worst of each group: for inputs the setup or hold before the edge at the top, for outputs the delay after it
set periods {clk 740.7 axi_clk 1481.4}
foreach {label clock budget side patterns} $groups {
  set group [get_ports $patterns]
  foreach delay {max min} {
    if {$side eq "in"} {
      set ends [find_timing_paths -from $group -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to $group -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
    }
    if {[llength $ends] == 0} {
      error "read_views: no $delay path for $label"
    }
    set worst [lindex [lsort -real -index 0 [lmap end $ends {list [$end slack] $end}]] 0 1]
    if {$side eq "out"} {
      set figure "delay [ps [$worst data_arrival_time]]"
    } elseif {$delay eq "max"} {
      set figure "setup [format %.1f [expr {[dict get $periods $clock] - [ps [$worst data_required_time]]}]]"
    } else {
      set figure "hold [ps [$worst data_required_time]]"
    }
    puts [format "%s %-14s %-3s %3d ports, worst %s ps at %s, slack %s ps with %d ps outside" \
      $corner $label $delay [llength $ends] $figure [get_full_name [$worst pin]] [ps [$worst slack]] \
      [expr {$delay eq "max" ? $budget : 0}]]
  }
}

# routing trial at R0, the origin on the 0.192 um grid that keeps the pins on the kit's tracks
# The die keeps the margins of csie's trial die (280.32 x 190.08 um), about 20 um on each side of the block.
if {[info commands detailed_route] ne "" && [setting VIEWS_ROUTE 0]} {
  set die_width [format %.3f [expr {$width / double($dbu) + 40.452}]]
  set die_height [format %.3f [expr {$height / double($dbu) + 40.23}]]
  initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
    -site asap7sc7p5t
  source $platform_dir/openRoad/make_tracks.tcl
  place_inst -name u_$top -location {19.2 20.16} -orientation R0 -status FIRM
  place_pins -hor_layers M4 -ver_layers {M5 M7} -min_distance 0.5
  set_routing_layers -signal M2-M7
  global_route
  detailed_route -output_drc $work_dir/route_drc.rpt
  set violations 0
  set report [open $work_dir/route_drc.rpt]
  foreach line [split [read $report] \n] {
    if {[string match "violation type*" $line]} {
      incr violations
    }
  }
  close $report
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  set nets [llength [[ord::get_db_block] getNets]]
  puts "route trial: $routed of $nets nets routed, $violations router violations"
  if {$routed != $nets || $violations} {
    error "read_views: the routing trial left nets unrouted or violations"
  }
}
