Layout runs
===========

Each run that decided something about the floorplan or the placement has a record here. The table
``runs.csv`` holds the main figures of every run, and ``csie_placed.png`` is the placed layout of
runs 14 and 15, drawn from its DEF by ``make picture`` (``flow/picture.tcl``). Cell area is that of the standard cells without taps.
``csie_routed.png`` is the final layout of run 25, the layout of release 2.1, written by ``make picture-routed``
(``flow/picture_routed.tcl``) from its DEF. ``csie16_placed.png`` and ``csie16_routed.png`` are csie16's
placed layout of run 19 and routed layout of run 25 (release 2.1), drawn by ``make csie16-picture`` and ``make
csie16-picture-routed``.

=======================  ======================================================================
record                   subject
=======================  ======================================================================
01_first_netlist         first netlist through placement, lane adders on the far side of SRAMs
02_accumulator_fences    accumulate logic fenced at the pin edge of each lane SRAM
03_make_flow             runs 03 and 04 from make, die size, stage timing, congestion, checks
05_twelve_lanes          LANES set to 12 from the first synthesis, six lane strips a half
06_clock_tree_and_route  runs 06 to 09, clock trees, routing, ECO and the first layout stream
10_subband_unturned      run 10, subband SRAMs upright with their pins towards the centre, router markers cleared
11_routed_twelve_lanes   twelve lanes from placement to the stream without a router marker
12_signoff               run 12, first whole sign-off of the routed layout, SIGNOFF OPEN
13_reset_and_arm         run 13, reset asserted on a clock edge, CTRL.arm, routed proof, SIGNOFF OPEN
14_power_and_drop        run 14, power and static drop judged by the sign-off, compared with the own estimate
15_release               run 15, make signoff and the release run from a clean clone, SIGNOFF PASS, release 1.0
16_release_1_1           run 16, metal-only functional ECO on the layout of release 1.0, SIGNOFF PASS, release 1.1
17_power_recovery        run 17, SRAM clock gating and leakage recovery on a new layout, SIGNOFF PASS
18_release_1_2           run 18, SRAM gate feeds chosen by arrival, clock insertion restored, SIGNOFF PASS, release 1.2
19_csie16_placement      run 19, csie16: bench at 16 lanes, first synthesis, outline, paired floorplan, placement
20_csie16_first_pass     run 20, csie16: clock trees to the stream, leakage stage, first sign-off run
21_csie16_closure        run 21, csie16: register comparison bisected by stage, closure trials 21a to 21d
22_csie16_signoff        run 22, csie16: sign-off of the closure layout, SIGNOFF OPEN (rtl, record)
23_release_2_0           run 23, both macros from a clean clone, register comparison, release runs, release 2.0
24_release_2_0_signed    run 24, the register comparison queued for tool slots; both release runs at 15 slots, SIGNOFF PASS
25_release_2_1           run 25, AXI handshake and done event repaired, flow gate on opens, new layouts, SIGNOFF PASS, release 2.1
=======================  ======================================================================

Up to run 05, timing in these records is at the slow corner in func mode, with ideal clocks and wires estimated from
the placement. From run 06 on it is at the SS and FF corners with built clock trees, and on extracted wires after
detailed routing. The hold column of ``runs.csv`` then holds the worse of the two corners. Utilization counts
standard cells and macros, without taps, over the core. Routing overflow is that of a trial global route up to run
05, and the drc column counts the router's markers.
