Placement from make
===================

Runs 03 and 04 went through ``make place check picture``, which runs the floorplan, the first global placement
with cloning and scan stitching, and the timing-driven placement with repair, each from the database of the stage
before. The netlist changed between the two runs (82,238 and 84,527 cells), so their figures describe two
netlists and not one setting. Run 04 added one change of the flow: the repair may no longer swap scan flops to
the regular or super-low threshold, and the four synchronizer flops are left as synthesized. In run 03 the repair
had moved 14,256 of 17,377 scan flops to the regular threshold and two synchronizer flops to the super-low one.

Die size
--------

The die is sized from the netlist, as the core that holds the standard cells (with scan flops) and the 20 macros
at 62% utilization, with a 2.16 um margin and a width of 1.6 times the height, rounded to whole rows and sites.

=====================  ===================  ===================
figure                 run 03               run 04
=====================  ===================  ===================
cells with scan        13,522.5 um2         13,891.1 um2
macros                 9,363.2 um2          9,363.2 um2
core                   560 rows x 4524      564 rows x 4561
                       sites, 244.296 x     sites, 246.294 x
                       151.200 um           152.280 um
die                    248.616 x 155.520    250.614 x 156.600
starting utilization   61.96%               62.00%
placed utilization     64.02%               64.24%
=====================  ===================  ===================

The die grows with the netlist, which is above the planned 78,000 cells. At that count it comes near 237 x 148
um. Until ``CORE_ROWS`` and ``CORE_SITES`` are set the die follows every new netlist.

Timing
------

Timing is at the slow corner in func mode, with the scan flops, clock gates, 5% derates, uncertainty, ideal clocks
and wires estimated from the placement. The stage figures are the worst slack over the 16 lanes.

=====================  ==========  ==========
figure                 run 03      run 04
=====================  ==========  ==========
WNS                    +12.5 ps    +27.5 ps
TNS                    0           0
hold WNS               +4.5 ps     -4.8 ps
stage 1                82.3 ps     101.0 ps
stage 2                12.8 ps     41.3 ps
stage 3                277.9 ps    93.2 ps
stage 4                12.5 ps     29.5 ps
accumulate loop        18.6 ps     44.3 ps
super-low cells        9.3%        10.7%
=====================  ==========  ==========

In run 03, stage 3 had about 265 ps more slack than stages 2 and 4. The netlist of run 04 has the stages within
72 ps of each other. The worst path of run 03 was stage 4 of lane 8, a ripple of 21 gates (mostly FAx1) from
the stage 3 sums to the product register, 527 ps of logic and 64 ps of wire over 66 um. The closest ends of run
04, with the split of their delay that the router reports:

================================  =========  =========  ========  =====  ===========
register                          slack      logic      wire      gates  length
================================  =========  =========  ========  =====  ===========
u_beam.term_cosine                27.5 ps    492.6 ps   20.8 ps   13     14.4 um
u_quant.sum                       29.4 ps    552.8 ps   38.9 ps   19     35.9 um
g_lane[2].u_lane.real_product_q   29.5 ps    503.8 ps   67.3 ps   18     94.2 um
g_subband_ram[0] write data       32.9 ps    332.0 ps   59.0 ps   14     132.2 um
================================  =========  =========  ========  =====  ===========

Logic depth sets the first two. Stage 4 has about 65 ps of wire because the stage 3 sums sit up to 94 um from
the fenced product registers. The subband SRAM's write data crosses 132 um from the logic that drives it. Hold
was not repaired, since ideal clocks leave it to the stage after the clock tree. The misses of run 04 (-4.8 ps)
are the element inputs into the skid buffer of the despreader, whose minimum input delay is 0.

Congestion
----------

A trial global route (M2 to M7, not saved) ends without overflow in both runs. It uses 24.0% and 24.8% of the
tracks. Its tightest spot is 120% of what detailed routing can fill at (54.7, 51.3) um in run 03 and 118% at
(86.6, 107.2) um in run 04, both at the corner of a lane SRAM's accumulator fence, and 3.2% and 3.3% of the die
lie above 100%.

Checks
------

``make check`` passed its ten checks on both layouts, and each of the nine mutants (die, crowd, pin, orient,
keepout, layer, scan, chain, fanout) was rejected. On runs 03 and 04, ``signoff run --early`` passed lock, placement
(taps), constrained, exceptions and sdc, and each ended SIGNOFF PARTIAL as an early run does. Detailed routing, DRC,
the clock tree and hold repair were not run, since they belong to later stages.

Runtime on 8 threads was about 85 s for a whole make run: 1 s for the floorplan, 5 s for the first placement,
cloning and stitching, 25 s for the timing-driven placement and repair, and the rest for the report, the check
and the picture.
