Run 10: subband SRAMs unturned
==============================

The four subband SRAMs (fakeram_256x128, 16.72 x 84 um) were turned R90 in the north corners and R270 in the
south corners until run 05. Their signal pins are M4 squares on one long edge of the macro, and M4 is obstructed
over the whole macro. Once the macro is turned, that edge runs east-west, parallel to the preferred direction of
M4, so a pin can only be left by a wrong-way M4 jog or by a V4 whose M4 enclosure reaches into the obstruction.
A trial detailed route of the turned floorplan left 2,707 router markers, 2,619 of them within 3 um of the four
subband SRAMs (M4 shorts and spacing at their pin rows). The lane SRAMs, which are not turned, routed clean.

Floorplan
---------

The subband SRAMs now stand upright in two columns on each side, with the pin edge facing the centre of the die:
SB0 and SB2 in the west are mirrored (FN), SB1 and SB3 in the east are not (N). An 84 um SRAM can't share a column
with another one in the 145.53 um core, so the two columns of a side overlap by 2 x 84 - 145.53 = 22.47 um. SB0
and SB3 take the outer columns, flush with the core edge and with the core top (SB0) or bottom (SB3). SB1 and SB2
stand one channel inward, flush with the core top (SB1) or bottom (SB2).

The channel between the columns of a side carries the pins of the outer SRAM that face the back of the inner one.
At a pin pitch of 0.288 um, 22.47 um of the pin edge holds 78 pins of SB0 (its low read data bits) and 61 of SB3
(its high write data bits, address, enables and clock). With one M5 track each at 0.048 um the 78 pins need
3.74 um, and a strap pair of the core grid takes about 0.4 um more. The channel is 8.1 um (150 sites), so that about half of its M5
tracks are used. The same 8.1 um is kept between the inner SRAM of the east side and the nearest lane SRAM, which
faces its pins with its back.

The plain arrangement, with both north SRAMs in the outer columns, failed global placement (GPL-0303, region
accumulator_10 had no free row area). Between the inner columns the south half then had 152.47 um for six lane
strips, less the 8.1 um in front of SB3, so each strip was 24.06 um wide. The row piece between two lane SRAM
keep-outs was 24.06 - 8.36 - 2 x 2.16 = 11.4 um, and such rows are dropped by the 14 um rule for taps, which
left the accumulator fences without rows. With SB0 and SB3 outside, each half has a field of 169.19 um from the
west SRAM to 8.1 um short of the east one. The strips are then 28.20 um wide, and every row piece between lane
SRAMs is 15.5 um. The data flow stays as it was: the write pins of every subband SRAM lie in the north part of
its pin edge, towards the subband logic, and its read pins in the south part, towards the delay and quantizer
logic.

The lane SRAMs keep their orientation, keep-outs and accumulator fences, 24.84 um from the core top (north) or
bottom (south). Every SRAM is moved by less than one track pitch towards the centre of the core, so that its pins
lie on the M4 tracks and the M5 tracks. The grid over the subband SRAMs now crosses their east-west M4 supply
stripes with M5 straps at 1.35 um, as over the lane SRAMs, with the first strap 0.6 um in, so that the last pair
does not end on the stripe ends.

The outline of run 05 is frozen (539 rows x 4362 sites, core 235.548 x 145.530 um, die 239.868 x 149.850 um) and
starts at 62.0% utilization.

Corners behind the inner columns
--------------------------------

The first placement of this floorplan filled the two corners behind the inner columns (west of SB2 below SB0,
and east of SB1 above SB3) with logic. Those cells reach the rest of the die only across an SRAM, where M6 is the
only horizontal layer left. The trial global route showed 2,467 overflow over and beside SB2, and the routed
layout missed setup at SS by 124.9 ps (TNS -7,558 ps) on lane paths detoured through that corner. Both corners now
carry a soft placement blockage, so the placer leaves them empty. It is soft because the row ends and taps in it
are fixed cells, which a hard blockage rejects in the placement check.

Results
-------

Both layouts below come from the same netlist (78,711 cells) and the same flow, with every SRAM moved onto the
tracks. The turned layout is the floorplan of run 05, rebuilt for this comparison. Each went through a trial
routing with the clock tree, global route with repair and detailed route as the flow scripts for those stages
stand in the working tree. Those scripts were not reviewed here.

==================================  =====================  =====================
figure                              turned (run 05 plan)   unturned
==================================  =====================  =====================
placed WNS / TNS (SS, func)         +19.2 / 0 ps           +23.7 / 0 ps
placed hold WNS, before the tree    -5.1 ps                -9.5 ps
placed utilization                  64.5%                  64.4%
trial global route at placement     25.7% of tracks,       24.5% of tracks,
                                    no overflow, 5.0% of   no overflow, 7.1% of
                                    the die above 100%     the die above 100%
wire of that route                  1,096,196 um           1,050,203 um
routed wire                         904,738 um             869,027 um
router markers                      2,707                  0
markers within 3 um of subband      2,619                  0
wiring faults                       0                      0
routed WNS / TNS (SS)               +4.1 / 0 ps            +11.6 / 0 ps
routed hold WNS (FF)                +4.3 ps                +1.4 ps
==================================  =====================  =====================

Of the 2,707 markers of the turned layout, 1,068 are M4 shorts and 790 M4 spacing faults at the subband pin
rows, and most of the rest are M4 and M5 end-of-line and corner spacing faults there. The unturned layout
reached zero markers after seven passes of the router. Its global route after repair met timing at +8.4 ps (SS),
against +6.3 ps for the turned layout.

The tightest area of the trial global route at placement is (93.5, 43.3) um, 121% of what detailed routing can
fill, over a south lane SRAM. The worst lane stage slacks at placement are 102.9 ps (stage 1), 91.7
(stage 2), 115.5 (stage 3), 35.3 (stage 4) and 35.8 ps for the accumulate loop.

The floorplan check passes all ten items, and each of its nine mutants is rejected. The orientation mutant
(SB0 left unmirrored, pins facing west) fails on its orientation and on its pin edge. The rebuilt turned layout
fails the new macro rule on the orientation, the pin edge and the channel of every subband SRAM.

Not checked
-----------

Sign-off was not run on this layout. The trial routing was made in a scratch build, and its figures come from the
stage scripts as they stood at the time, which are still changing. The physical plan in the specification
(Physical plan, Floorplan) still gives the subband SRAMs as turned R90 and R270 in the corners, and was not
changed here.
