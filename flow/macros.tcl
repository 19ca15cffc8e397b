set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc snap_x {x} {
  return [expr {$::core_x + floor(($x - $::core_x) / 0.054 + 1e-6) * 0.054}]
}

proc snap_y {y} {
  return [expr {$::core_y + floor(($y - $::core_y) / 0.27 + 1e-6) * 0.27}]
}

# in pairs, the odd lane of each pair is mirrored with its pins east
proc lane_pins_east {index} {
  return [expr {$::lane_arrangement eq "pairs" && $index % 2 == 1}]
}

proc macro_index {inst} {
  if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "macros: no index in the name of [$inst getName]"
  }
  return $index
}

# find the memories
set lane_rams [dict create]
set subband_rams [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[string match $lane_master_pattern $name]} {
    dict set lane_rams [macro_index $inst] $inst
  } elseif {[string match $subband_master_pattern $name]} {
    dict set subband_rams [macro_index $inst] $inst
  } else {
    error "macros: no place planned for [$inst getName] ($name)"
  }
}
if {[lsort -integer [dict keys $subband_rams]] ne {0 1 2 3}} {
  error "macros: subband memories [dict keys $subband_rams], expected 0 to 3"
}
set lanes [dict size $lane_rams]
if {$lanes != $lane_count} {
  error "macros: $lanes lane memories found, $lane_count lanes expected"
}
if {$lane_arrangement eq "strips" && $lanes != 2 * $lane_strips} {
  error "macros: $lanes lane memories for $lane_strips strips north and south"
}
if {$lane_arrangement eq "pairs" && $lanes != 4 * $lane_pairs} {
  error "macros: $lanes lane memories for $lane_pairs pairs north and south"
}

# subband memories unturned in two columns a side, pin edge towards the centre
# SB0 and SB3 take the outer columns and SB1 and SB2 stand one channel inward, so that each half keeps a lane
# field wide enough for six strips whose row pieces all reach 14 um.
set subband_master [[dict get $subband_rams 0] getMaster]
set subband_width [expr {double([$subband_master getWidth]) / $dbu}]
set subband_height [expr {double([$subband_master getHeight]) / $dbu}]
set inner_step [expr {$subband_width + $subband_channel}]
foreach index {0 1 2 3} {
  set inst [dict get $subband_rams $index]
  set west [expr {$index % 2 == 0}]
  set north [expr {$index < 2}]
  set x [expr {$west ? $core_x : $core_right - $subband_width}]
  if {$index == 1 || $index == 2} {
    set x [expr {$west ? $x + $inner_step : $x - $inner_step}]
  }
  set y [expr {$north ? $core_top - $subband_height : $core_y}]
  set orientation [expr {$west ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

if {$lane_arrangement eq "strips"} {
  # lane strips of each half run from the west subband memory to a channel short of the east one
  set strip_fields [dict create]
  foreach {half west_index east_index} {north 0 1 south 2 3} {
    set field_x [expr {double([[[dict get $subband_rams $west_index] getBBox] xMax]) / $dbu}]
    set field_right [expr {double([[[dict get $subband_rams $east_index] getBBox] xMin]) / $dbu - $subband_channel}]
    dict set strip_fields $half [list $field_x [expr {($field_right - $field_x) / $lane_strips}]]
  }

  # lane memories at the outer end of their strips, pins west towards the accumulators
  dict for {index inst} $lane_rams {
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set strip [expr {$index % $lane_strips}]
    lassign [dict get $strip_fields [expr {$index < $lane_strips ? "north" : "south"}]] field_x strip_width
    set x [snap_x [expr {$field_x + ($strip + 1) * $strip_width - $width}]]
    if {$index < $lane_strips} {
      set y [snap_y [expr {$core_top - $lane_band - $height}]]
      set orientation R0
    } else {
      set y [snap_y [expr {$core_y + $lane_band + 0.27}]]
      set orientation MX
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  }
} else {
  source $flow_dir/lane_pairs.tcl
}

# The memory pins lie off the routing grid when the macro sits on the site grid. Each memory moves by less than
# one pitch towards the core centre, so that its pins land on the tracks of their own layer and the layer above.
proc track_pattern {layer direction} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$direction eq "y"} {
    return [lrange [$grid getGridPatternY 0] 0 2]
  }
  return [lrange [$grid getGridPatternX 0] 0 2]
}

proc shift_to_track {centre origin step towards} {
  set offset [expr {($centre - $origin) % $step}]
  if {$offset == 0} {
    return 0
  }
  return [expr {$towards > 0 ? $step - $offset : -$offset}]
}

set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [concat [dict values $subband_rams] [dict values $lane_rams]] {
  set pin ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set pin $iterm
      break
    }
  }
  set layer [[[lindex [[lindex [[$pin getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
  set upper [[[[[ord::get_db_tech] findLayer $layer] getUpperLayer] getUpperLayer] getName]
  set box [$pin getBBox]
  set box_centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set box_centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [track_pattern $layer y] origin_y count_y step_y
  lassign [track_pattern $upper x] origin_x count_x step_x
  set macro_box [$inst getBBox]
  set dx [shift_to_track $box_centre_x $origin_x $step_x \
    [expr {$centre_x - ([$macro_box xMin] + [$macro_box xMax]) / 2}]]
  set dy [shift_to_track $box_centre_y $origin_y $step_y \
    [expr {$centre_y - ([$macro_box yMin] + [$macro_box yMax]) / 2}]]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
}

# keep-outs
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}
# The corners behind the inner subband columns reach the rest of the die only across a memory, where M6 is the
# one free horizontal layer. The placer keeps cells out of them, to avoid the horizontal overflow that a trial
# route showed there. The blockages are soft because the row ends and taps in them are fixed cells.
set west_box [[dict get $subband_rams 2] getBBox]
set east_box [[dict get $subband_rams 1] getBBox]
set pocket [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$west_box xMin] \
  [[[dict get $subband_rams 0] getBBox] yMin]]
$pocket setSoft
set pocket [odb::dbBlockage_create $block [$east_box xMax] [[[dict get $subband_rams 3] getBBox] yMax] \
  [$core xMax] [$core yMax]]
$pocket setSoft
puts "macros: [dict size $subband_rams] subband and $lanes lane memories placed"

# accumulators fenced at the pin edge of their memory, since the placer otherwise spreads some of them
# around the far side
set fences [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![regexp $lane_accumulator_regexp [$inst getName] -> index]} {
    continue
  }
  if {![dict exists $fences $index]} {
    set box [[dict get $lane_rams $index] getBBox]
    if {[lane_pins_east $index]} {
      set left [expr {[$box xMax] + round($macro_halo * $dbu)}]
      set right [expr {$left + round($accumulator_width * $dbu)}]
    } else {
      set right [expr {[$box xMin] - round($macro_halo * $dbu)}]
      set left [expr {$right - round($accumulator_width * $dbu)}]
    }
    set region [odb::dbRegion_create $block accumulator_$index]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $left [$box yMin] $right [$box yMax]
    dict set fences $index $region
  }
  [dict get $fences $index] addInst $inst
}
puts "macros: [dict size $fences] accumulator fences"
if {[dict size $fences] != $lane_count} {
  error "macros: [dict size $fences] accumulator fences for $lane_count lanes"
}
