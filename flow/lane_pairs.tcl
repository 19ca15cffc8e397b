# Lane memories in back-to-back pairs: lane 2k pins west, lane 2k+1 mirrored with its pins east, so that each pair
# is one keep-out and the gap between two pairs holds both facing accumulator fences on rows long enough for taps.
set lane_master [[dict get $lane_rams 0] getMaster]
set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]
set pair_width [expr {2 * $lane_width + $lane_pair_gap + 2 * $macro_halo}]
set half_lanes [expr {2 * $lane_pairs}]

foreach {half west_index east_index} {north 0 1 south 2 3} {
  set west_edge [expr {double([[[dict get $subband_rams $west_index] getBBox] xMax]) / $dbu + $macro_halo}]
  set east_edge [expr {double([[[dict get $subband_rams $east_index] getBBox] xMin]) / $dbu - $macro_halo}]
  set free [expr {$east_edge - $west_edge - $lane_pairs * $pair_width}]
  set pair_gap [expr {($free - 2 * $lane_pair_end) / ($lane_pairs - 1)}]
  puts [format "macros: %s half, row pieces %.2f um at the ends and %.2f um between pairs" \
    $half $lane_pair_end $pair_gap]
  if {$pair_gap < 2 * $accumulator_width || $lane_pair_end < $accumulator_width} {
    error "macros: the $half half has no room for the accumulator fences"
  }

  for {set pair 0} {$pair < $lane_pairs} {incr pair} {
    set first [expr {($half eq "north" ? 0 : $half_lanes) + 2 * $pair}]
    set x [snap_x [expr {$west_edge + $lane_pair_end + $pair * ($pair_width + $pair_gap) + $macro_halo}]]
    set mirrored_x [snap_x [expr {$x + $lane_width + $lane_pair_gap}]]
    if {$half eq "north"} {
      set y [snap_y [expr {$core_top - $lane_band - $lane_height}]]
      set orientations {R0 MY}
    } else {
      set y [snap_y [expr {$core_y + $lane_band + 0.27}]]
      set orientations {MX R180}
    }
    place_macro -macro_name [[dict get $lane_rams $first] getName] -location [list $x $y] \
      -orientation [lindex $orientations 0] -exact
    place_macro -macro_name [[dict get $lane_rams [expr {$first + 1}]] getName] -location [list $mirrored_x $y] \
      -orientation [lindex $orientations 1] -exact
  }
}
