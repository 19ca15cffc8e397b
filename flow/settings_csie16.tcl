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
# Setup repair after the tree and at global route keeps 15 ps. With none, runs 21a to 21c came out of detailed
# routing between +0.4 and +14.7 ps, with no link to their repaired slack at global route (-38.8 to +10.3 ps).
set repair_setup_margin 15.0
# memory clock gates far from every free leaf may be fed from a level above (run 21: the corner subband memories'
# gates stood 75 to 175 um from the nearest one)
set memory_feed_up 1

# placement
# The lanes' one-hot operand selects each drive 60 to 90 operand muxes through two buffer levels (about 180 ps),
# the longest lane paths at global route in runs 20 and 21, so they are copied as well.
set clone_register_patterns [setting CLONE_REGISTERS {u_csie.u_vector.broadcast* u_csie.u_sequencer.* u_csie.g_lane*.u_lane.*_low_q* u_csie.g_lane*.u_lane.*_high_q*}]
set clone_lane_patterns {u_csie.u_vector.broadcast* u_csie.u_sequencer.ctrl_slot* u_csie.u_sequencer.ctrl_clear*}
set spare_fraction 0.01

# leakage recovery counts the drivers of side inputs, which the spare cells need, and lets an endpoint that already
# missed its margin drift by up to 0.1 ps: run 20 stopped on one 2.9 ps endpoint with no swapped cell on its path
# or beside it
set leakage_side_inputs 1
set leakage_slack_tolerance 0.1
