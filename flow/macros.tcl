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
if {$lanes != 2 * $lane_strips} {
  error "macros: $lanes lane memories for $lane_strips strips north and south"
}

# subband memories in the corners, pin edge towards the centre
foreach index {0 1 2 3} {
  set inst [dict get $subband_rams $index]
  set master [$inst getMaster]
  set width [expr {double([$master getHeight]) / $dbu}]
  set height [expr {double([$master getWidth]) / $dbu}]
  set west [expr {$index % 2 == 0}]
  set north [expr {$index < 2}]
  set x [expr {$west ? $core_x : [snap_x [expr {$core_right - $width}]]}]
  set y [expr {$north ? [snap_y [expr {$core_top - $height}]] : $core_y}]
  set orientation [expr {$north ? "R90" : "R270"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}
set band_height [expr {double([[[dict get $subband_rams 0] getMaster] getWidth]) / $dbu}]

# lane memories at the outer end of their strips, pins west towards the accumulators
set strip_width [expr {($core_right - $core_x) / $lane_strips}]
dict for {index inst} $lane_rams {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set strip [expr {$index % $lane_strips}]
  set x [snap_x [expr {$core_x + ($strip + 1) * $strip_width - $width}]]
  if {$index < $lane_strips} {
    set y [snap_y [expr {$core_top - $band_height - $subband_channel - $height}]]
    set orientation R0
  } else {
    set y [snap_y [expr {$core_y + $band_height + $subband_channel + 0.27}]]
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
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
    set right [expr {[$box xMin] - round($macro_halo * $dbu)}]
    set left [expr {$right - round($accumulator_width * $dbu)}]
    set region [odb::dbRegion_create $block accumulator_$index]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $left [$box yMin] $right [$box yMax]
    dict set fences $index $region
  }
  [dict get $fences $index] addInst $inst
}
puts "macros: [dict size $fences] accumulator fences"
