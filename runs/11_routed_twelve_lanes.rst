Run 11: routed layout of twelve lanes
=====================================

Run 11 took the placed layout of run 10 (12 lanes, 78,711 cells, unturned subband memories and memories on the
routing tracks) through ``make gds``. It is the first
layout of the block with no router marker. Timing is func mode with scan_en free, at SS and FF, on extracted wires
from detailed routing on.

Clock trees
-----------

=================================  =====================  =====================
figure                             clk                    axi_clk
=================================  =====================  =====================
sinks                              16,156                 305
tree buffers                       900, and 16 for the    15, and 9 that hold
                                   memories               the tree back
tree's own latency (builder, SS)   256.5 to 282.9 ps      112.4 to 115.4 ps
tree's own skew (builder, SS)      26.4 ps                3.0 ps
largest slew at a register         36.2 ps                25.8 ps
mean arrival after the tree, SS    260.0 ps               258.1 ps
mean arrival after the tree, FF    164.3 ps               157.8 ps
mean arrival, final, SS            254.4 ps               254.1 ps
mean arrival, final, FF            159.7 ps               155.6 ps
=================================  =====================  =====================

The trees are balanced at the slow corner, and the fast corner follows within 6.4 ps after the tree and 4.1 ps in
the final layout. The memory clock pins hang on copies of their nearest leaf buffer and arrive up to 47 ps after
the mean of the registers at SS (``g_lane[4].u_acc_ram.g_ram.u_ram/rclk`` at 301.7 ps with late derates), which
the hold of their write data welcomes and their read paths pay for. Hold repair added 8,623 buffers over all stages.

Routing and timing
------------------

Global routing ended with 651 tracks over the adjusted capacity, all on edges with free tracks, and its tightest spot
at 106% of what detailed routing can fill. Detailed routing converged to no marker in 10.5 s of routing, and the
ECO's reroute kept it so.

=============================  ==========  ==========  ==========  ==========
figure                         tree        global      routed      final
=============================  ==========  ==========  ==========  ==========
setup WNS, SS                  -0.6 ps     +10.4 ps    +11.9 ps    +11.9 ps
setup TNS, SS                  -1.2 ps     0           0           0
hold WNS, SS                   +20.7 ps    +18.0 ps    +21.2 ps    +21.2 ps
hold WNS, FF                   +5.0 ps     +4.1 ps     +4.5 ps     +4.5 ps
router markers                                         0           0
signal wire                                1,090,700   883,746     884,274 um
utilization                    66.7%       67.3%                   67.3%
=============================  ==========  ==========  ==========  ==========

The routed column is after the ECO, which found nothing to repair beyond its 4 ps hold and 2 ps setup aims. The
final layout holds 5,231 taps and 252,244 fillers, and ``drt::check_drc`` finds no marker in it.

Runtime on 8 threads, from the placed database to the stream, was 2 min 19 s: 55 s for the trees and their repair,
26 s for global routing and repair, 17 s for detailed routing, 18 s for the ECO, 9 s to fill and write the final views
and about 14 s for the stream.

Sign-off
--------

``signoff run --only slack,electrical`` passed both checks on the final DEF. A first pass of this run had failed
electrical on one port (``axi_rst_n``, whose only loads are the kept synchronizer flops, so that port buffering
passed it by), and the tree stage now buffers every such input.

=============  =========================  ==========  ==========  ==========
mode           check                      SS          TT          FF
=============  =========================  ==========  ==========  ==========
func           setup slack                15.1 ps     119.3 ps    176.9 ps
func           hold slack                 20.6 ps     11.4 ps     3.4 ps
shift          hold slack                 20.6 ps     11.4 ps     3.4 ps
func, shift    worst slew (limit 320 ps)  225.3 ps    197.2 ps    184.7 ps
func, shift    worst load (limit 23 fF)   8.3 fF      8.8 fF      9.6 fF
=============  =========================  ==========  ==========  ==========

The worst setup path runs from the read data of subband memory 2 to its write data, and the worst hold end is the
write data of lane 1's memory at FF, with 3.4 ps to spare.

``signoff run --only clocks,routing`` passed both checks as well. Every one of the 378 clk and 90 axi_clk port
registers lies within the window of the mean arrival (worst 14.0 ps off at SS against 37.0 ps allowed), the clock
slew at the registers is at most 26.7 ps at TT (limit 60 ps), and the router's checker, run afresh, found no marker,
open or short over 102,655 signal nets and 882,940 um of wire.

Not run here: the other sign-off checks (drc, lvs, grid, power, ir and the rest belong to a whole sign-off run), and
the equivalence of ``final.v`` with the RTL.
