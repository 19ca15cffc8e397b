set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set_thread_count 8

# inputs and outputs
set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set top [setting TOP csie]
set netlist_file [setting NETLIST $project_dir/build/synth/$top.v]
set sdc_file [setting SDC_FILE $project_dir/constraints/func.sdc]
set results_dir [setting RESULTS_DIR $project_dir/build/pnr]
set reports_dir [setting REPORTS_DIR $results_dir/reports]
file mkdir $results_dir $reports_dir

# libraries, slow corner
set lib_dir $platform_dir/lib/NLDM
set liberty_files {}
foreach vt {LVT RVT SLVT} {
  lappend liberty_files \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macro_masters {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128}
foreach macro $macro_masters {
  lappend liberty_files $lib_dir/$macro.lib
}
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  lappend lef_files $platform_dir/lef/$macro.lef
}
# flops stay on the low threshold, as the clock tree does
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL}

# floorplan
set core_utilization 62.0
set die_aspect 1.6
set core_margin 2.16
set place_site asap7sc7p5t
# outline of run 05, frozen so that a new netlist keeps the die
set core_rows [setting CORE_ROWS 539]
set core_sites [setting CORE_SITES 4362]

# macros
set lane_master_pattern {fakeregfile_*}
set subband_master_pattern {fakeram_256x128}
set macro_halo 2.16
set subband_channel 8.1
set lane_count 12
set lane_arrangement strips
set lane_strips 6
set lane_band 24.84
set lane_accumulator_regexp {^g_lane\\?\[(\d+)\\?\]\.(u_acc_ram\.|u_lane\.(real|imaginary)_product_q)}
set accumulator_width 8.1

# hold pads on the branch into the accumulate add, and the memory clock gates
set branch_pad_master BUFx2_ASAP7_75t_R
# The memory gates are in SLVT: in LVT the gate took 54 to 57 ps from its clock input to a register file's two clock
# pins at SS, against 52 ps for the leaf buffer whose place it takes, and 44 to 47 ps in SLVT (run 18).
set memory_gate_master ICGx8DC_ASAP7_75t_SL

# power grid: M7 straps and the M8 and M9 mesh, whose M9 straps are the supply pins
set pdn_m7_pitch 10.8
set pdn_mesh_width 1.6
set pdn_mesh_pitch 21.6

# clock trees: buffers at the earlier tree's root until the mean arrivals at SS are within the tolerance
set balance_buffer BUFx12f_ASAP7_75t_L
set balance_tolerance 6.0
# setup repair after the tree and at global route aims at met timing, with no margin
set repair_setup_margin 0
# memory clock gates are fed from leaf nets only
set memory_feed_up 0
set memory_feed_late 10.0

# pins
set pin_layers {M5 M7}

# scan
set scan_master SDFHx1_ASAP7_75t_L
set sync_master_pattern {DFFHQNx1_ASAP7_75t_R}
set scan_chains 16

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# placement
set place_density [setting PLACE_DENSITY 0.60]
set clone_fanout_limit 16
set clone_register_patterns [setting CLONE_REGISTERS {u_vector.broadcast* u_sequencer.*}]
# registers that every lane reads on a pin of its own
set clone_lane_patterns {u_vector.broadcast* u_sequencer.ctrl_slot* u_sequencer.ctrl_clear*}
set name_prefix {}

# spare gates by unit region, none in csie's release 1.2 layout
set spare_fraction 0
set spare_region_min_cells 200
set spare_tie_low_master TIELOx1_ASAP7_75t_R
set spare_tie_high_master TIEHIx1_ASAP7_75t_R
set spare_gate_masters {
  INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R
  NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R
  XOR2x1_ASAP7_75t_R
}

# leakage recovery: csie's release 1.2 layout was built without counting side-input drivers and without a
# tolerance on the slack of an endpoint, and rebuilds equal to it
set leakage_side_inputs 0
set leakage_slack_tolerance 0.0

proc read_design_libraries {} {
  foreach lef $::lef_files {
    read_lef $lef
  }
  foreach lib $::liberty_files {
    read_liberty $lib
  }
}

proc read_timing_setup {} {
  read_sdc $::sdc_file
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

# reports, lane stages by the registers that end them
set lane_stage_registers {
  1 {*u_lane.first_q* *u_lane.second_q*}
  2 {*u_lane.real_rows_q* *u_lane.imaginary_rows_q*}
  3 {*u_lane.real_sum_q* *u_lane.imaginary_sum_q*}
  4 {*u_lane.real_product_q* *u_lane.imaginary_product_q*}
}
set lane_ram_pattern {*lane*u_ram}

# checks
set max_placed_utilization 75

# a macro's own settings beside csie's
if {[file exists $flow_dir/settings_$top.tcl]} {
  source $flow_dir/settings_$top.tcl
}
