Run 05: twelve lanes
====================

LANES was set from the first synthesis of the complete RTL. With registers kept
the netlist held 86,299 cells at 16 lanes, 79,681 at 12 and 75,799 at 11 (same
RTL, synthesis with 4 threads), so 12 lanes came nearest the planned 78,000.
The netlist of this run, from ``make synth`` with the RTL default of 12, holds
78,711 cells (15,690 flops, 16 macros, SLVT 8.8%).

Six lane strips now stand in each half, with the twelve accumulator SRAMs at
their outer ends (``lane_strips`` in ``flow/settings.tcl``). Everything else in
the flow follows the netlist by query, and the floorplan check passed unchanged.

=============================  ===================
figure                         run 05
=============================  ===================
cells with scan flops          12,837.7 um2
macros                         8,426.9 um2
core (539 rows x 4362 sites)   235.548 x 145.530 um
die                            239.868 x 149.850 um
start utilization              62.0%
placed utilization             65.0%
WNS / TNS (SS, func)           +22.8 / 0 ps
hold WNS before the tree       -5.1 ps
trial global route             3 edges over after repair, 4.5% of the die above 100%
=============================  ===================

The worst slack of each lane stage over the twelve lanes is 105.4 ps (stage 1),
107.9 (stage 2), 105.8 (stage 3), 40.8 (stage 4) and 41.5 ps for the accumulate
loop (``build/pnr/reports/3_place_summary.txt``). Timing is with ideal clocks
and wires estimated from the placement. Clock trees and routing were not part
of this run.
