source [file join [file dirname [info script]] settings.tcl]

read_design_libraries
read_db $results_dir/3_1_global.odb
read_timing_setup
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement

write_db $results_dir/3_place.odb
write_def $results_dir/3_place.def
write_verilog $results_dir/3_place.v
write_sdc $results_dir/3_place.sdc
