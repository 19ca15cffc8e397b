# csie16 holds csie's RTL at 16 lanes under a top of its own, so every flat name starts with u_csie.
set name_prefix {u_csie.}
set lane_count 16

# floorplan: outline of csie16's first synthesis (84,429 cells) at 62%, frozen with its RTL
set core_rows [setting CORE_ROWS 565]
set core_sites [setting CORE_SITES 4566]

# macros: lane register files in back-to-back pairs, four pairs a half
# A pair's two files stand two sites apart, more than the largest track shift, and the row pieces at the ends of
# each half keep 14 um for the tap rule.
set lane_arrangement pairs
set lane_pairs 4
set lane_pair_gap 0.108
set lane_pair_end 14.58
set lane_accumulator_regexp {^u_csie\.g_lane\\?\[(\d+)\\?\]\.(u_acc_ram\.|u_lane\.(real|imaginary)_product_q)}

# power grid: the M8 and M9 mesh at half csie's pitch for the accumulate power of 16 register files
set pdn_mesh_pitch 10.8

# clock trees: one more balance buffer leaves axi_clk 8.3 ps late against 7.2 ps early without it
set balance_tolerance 8.0

# placement
set clone_register_patterns [setting CLONE_REGISTERS {u_csie.u_vector.broadcast* u_csie.u_sequencer.*}]
set spare_fraction 0.01

# leakage recovery counts the drivers of side inputs, which the spare cells need, and lets an endpoint that already
# missed its margin drift by up to 0.1 ps: run 20 stopped on one 2.9 ps endpoint with no swapped cell on its path
# or beside it
set leakage_side_inputs 1
set leakage_slack_tolerance 0.1
