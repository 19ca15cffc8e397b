source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan.tcl

read_design_libraries
read_verilog $netlist_file
link_design $top
read_timing_setup

# core size
set block [ord::get_db_block]
set db [ord::get_db]
set scan_area [expr {[[$db findMaster $scan_master] getArea] / 1e6}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getArea] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[scan_candidate $inst]} {
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_target [expr {($cell_area + $macro_area) / ($core_utilization / 100.0)}]

# the die is 1.6:1, so solve (a h - 2 m)(h - 2 m) = core area for its height h
set site_width 0.054
set row_height 0.27
set a $die_aspect
set m $core_margin
set p [expr {-2.0 * $m * ($a + 1.0)}]
set q [expr {4.0 * $m * $m - $core_target}]
set die_height [expr {(-$p + sqrt($p * $p - 4.0 * $a * $q)) / (2.0 * $a)}]
if {$core_rows eq "" || $core_sites eq ""} {
  set core_rows [expr {int(round(($die_height - 2 * $m) / $row_height))}]
  set core_sites [expr {int(round(($a * $die_height - 2 * $m) / $site_width))}]
}
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
puts [format "floorplan: cells with scan %.1f um2, macros %.1f um2, core for %.0f%% %.1f um2" \
  $cell_area $macro_area $core_utilization $core_target]
puts [format "floorplan: core %d rows x %d sites = %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $core_rows $core_sites $core_width $core_height \
  [expr {$core_width + 2 * $m}] [expr {$core_height + 2 * $m}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set die_width [expr {$core_width + 2 * $m}]
set die_height [expr {$core_height + 2 * $m}]
initialize_floorplan -site $place_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# scan flops, and synchronizers kept as drawn
swap_scan_flops
foreach inst [$block getInsts] {
  if {[is_sync_flop $inst]} {
    $inst setDoNotTouch 1
  }
}

# macros, taps and grid
source $flow_dir/macros.tcl
# row pieces under 14 um beside a macro get no tap, so they are dropped
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14
source $flow_dir/pdn.tcl

# pins
source $flow_dir/pins.tcl

report_design_area
write_db $results_dir/2_floorplan.odb
write_def $results_dir/2_floorplan.def
write_verilog $results_dir/2_floorplan.v
