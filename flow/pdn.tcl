add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch $pdn_m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $pdn_mesh_width -spacing 1.0 -pitch $pdn_mesh_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $pdn_mesh_width -spacing 1.0 -pitch $pdn_mesh_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# wider cut pitches than pdngen picks, for the via spacing rules of V6 and V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grids stop short of the cut rows, so the rails beside a memory still reach a strap
set grid_halo [expr {$macro_halo / 2}]

# lane memories, supply stripes east-west on M4
define_pdn_grid -name lane_rams -macro -cells $lane_master_pattern -voltage_domains CORE \
  -halo $grid_halo
add_pdn_stripe -grid lane_rams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid lane_rams -layers {M4 M5}
add_pdn_connect -grid lane_rams -layers {M5 M6}

# subband memories, supply stripes also east-west on M4
define_pdn_grid -name subband_rams -macro -cells $subband_master_pattern -voltage_domains CORE \
  -halo $grid_halo
# the offset keeps the last strap pair clear of the stripe ends at the far edge
add_pdn_stripe -grid subband_rams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.6
add_pdn_connect -grid subband_rams -layers {M4 M5}
add_pdn_connect -grid subband_rams -layers {M5 M6}

pdngen
