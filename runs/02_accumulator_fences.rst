Accumulator fences
==================

Each lane's accumulate logic (the cells of its SRAM wrapper and its two product registers) is held in an
exclusive region 8.1 um wide, west of the SRAM's keep-out and as tall as the SRAM. Both layouts below come from
the same netlist (85,037 cells) and differ only in that region.

=============  ==================  ===============
figure         without fences      with fences
=============  ==================  ===============
WNS            +16.9 ps            +19.2 ps
hold WNS       -3.5 ps             -4.0 ps
stage 1        91.6 ps             77.2 ps
stage 2        55.0 ps             34.2 ps
stage 3        148.1 ps            294.3 ps
stage 4        28.9 ps             23.3 ps
accumulate     19.6 ps             19.2 ps
pin edge       lane 4 faces away   every lane passes
=============  ==================  ===============

The stage figures are the worst slack over the 16 lanes. The fence costs stage 4 about 5 ps, because the carry
propagate adder now runs from the stage 3 registers into the fence, and leaves the accumulate loop unchanged. Stage 3
of one lane read 148 ps without fences, against about 300 ps in the other lanes of both layouts, and the remaining
differences are of the size that any new placement brings. The fences were kept.

A trial global route of the fenced layout ended without overflow after six rounds (24% of the tracks used). Its
tightest spot, (118.6, 33.1) um, is 120% of what detailed routing can fill, and 3.6% of the die is above 100%.
Hold was not repaired in either layout, since it is a task of the stage after the clock tree.
