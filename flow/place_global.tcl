source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan.tcl
source $flow_dir/clone.tcl

read_design_libraries
read_db $results_dir/2_floorplan.odb
read_timing_setup
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -density $place_density

# copies of wide registers, then scan chains by location
clone_registers $clone_register_patterns $clone_fanout_limit $reports_dir/clones.txt
check_clone_counts $clone_register_patterns $clone_fanout_limit $clone_lane_patterns $lane_count
stitch_scan_chains $reports_dir/scan_chains.txt

# spare gates, where the macro has them
if {$spare_fraction > 0} {
  source $flow_dir/spares.tcl
}

write_db $results_dir/3_1_global.odb
write_def $results_dir/3_1_global.def
