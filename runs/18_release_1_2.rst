Run 18: release 1.2, SRAM clock insertion
=========================================

Run 17 signed off the first layout of release 1.2, but its timing model put
clk's latest insertion at SS 16.9 ps after release 1.1's (298.1 against
281.3 ps), over the 10 ps that release 1.2 keeps to. This run finds the
cause, changes the tree stage, builds the layout again and signs it off.
The layout of run 18 is release 1.2; run 17's is superseded. Every figure
below was read on the layout of the commit named with it.

Cause
-----

Read with OpenSTA on run 17's routed netlist and SPEF, SS, one corner in the
session, the sign-off constraints without the input driving cell and with
the derates set to 1, so that the figures compare with the model's clock
tree paths:

- The latest clk sinks are lane 0's register-file clock pins, rclk at 298.0
  ps and wclk at 298.6 ps. In release 1.1 (run 16's netlist and SPEF) the
  latest sinks were the same pins, at 281.2 and 281.7 ps. The latest
  register came at 271.0 ps in release 1.1 and 268.8 ps in run 18.
- Of the 16.8 ps, 14.0 ps lie before the gate: its clock input was reached
  at 243.2 ps, where the leaf copy of release 1.1 was reached at 229.2 ps.
  The gate hung on the input net of the leaf nearest its SRAM,
  clknet_5_6__f_clk, which the tree reaches late (its driver's output at
  234.6 ps, against 214 to 228 ps for the nets that fed the other gates),
  and the same net fed subband RAM 0's gate 64 um away, so that lane 0's
  gate saw a 44.6 ps slew, 8.6 ps after the driver.
- The other 2.8 ps are the gate: ICGx8DC in LVT took 54 to 57 ps from its
  clock input to a register file's two clock pins, where release 1.1's
  BUFx12f copy took 52 ps.

Attempts
--------

==  =======================================================  =============
#   tree stage                                               latest clk
                                                             pin at SS
==  =======================================================  =============
1   run 17: the nearest leaf's input net, ICGx8DC LVT        298.6 ps
2   of the leaves within 20 um of the nearest, the one       297.1 ps
    whose input the placement estimate reaches first, at
    most two gates a net, ICGx8DC LVT (not kept)
3   each gate tries the nearest leaf and the four leaves     280.4 ps
    within 20 um of it that the clock reaches first, and
    keeps the one that gives the earliest gate output in
    the placement estimate; no leaf net feeds two gates;
    ICGx8DC in SLVT (commit 2dd4825, kept)
==  =======================================================  =============

Attempt 2 put lane 0's and subband RAM 0's gates on the same early net,
clknet_5_3__f_clk; after routing, its far end, where the two gates sit, was
reached 21 ps after its driver with 79 to 86 ps of slew, which the estimate
with the M5 clock wire setting did not show. On that layout, OpenSTA with
the 16 gates swapped to SLVT (``replace_cell``) moved the latest rclk pin
from 296.4 to 285.9 ps, and the gate's delay to a register file's pins fell from
54 to 57 ps to 44 to 47 ps. Attempt 3 takes both: it judges each candidate
by the gate's own output, so the stub wire and its load count, and keeps
gates off each other's nets. The latest pins of run
18 are lane 1's wclk and rclk at 280.4 and 279.8 ps, then lane 0's at 278.7
and 278.1 ps (release 1.1: lane 0's at 281.7 and 281.2 ps). The models'
latest clk insertion follows the rclk figures.

Clock insertion of the timing models
------------------------------------

``make handoff`` on run 18's layout, read with ``scripts/compare_views.py``
and ``scripts/read_views.tcl`` against release 1.1's committed models
(commit 2796fd6); clock tree paths at 0 ps input transition:

=========================  ==============  ==============  ==============
clock tree path            release 1.1     run 17          run 18
=========================  ==============  ==============  ==============
clk SS, rise               226.5 to 281.3  226.1 to 298.1  227.8 to 279.8
clk SS, fall               236.2 to 289.9  236.4 to 299.2  237.9 to 286.7
clk FF, rise               144.4 to 178.8  144.0 to 180.4  144.0 to 174.4
clk FF, fall               149.9 to 190.0  149.0 to 189.7  149.0 to 181.5
axi_clk SS, rise           240.3 to 253.8  232.8 to 247.8  233.1 to 247.7
axi_clk SS, fall           268.6 to 281.6  259.0 to 273.9  259.2 to 273.7
axi_clk FF, rise           149.6 to 157.6  146.1 to 156.7  146.4 to 156.3
axi_clk FF, fall           153.1 to 162.0  149.9 to 161.5  150.2 to 161.2
=========================  ==============  ==============  ==============

Every clock tree path of run 18's models lies within 10 ps of release
1.1's; the largest moves are axi_clk's earliest fall at SS (-9.4 ps) and
clk's latest fall at FF (-8.5 ps). The abstract and the pin file came out
byte-identical to release 1.1's. Clock pin loads at SS: clk 2.87 fF (2.64),
axi_clk 4.00 fF (3.18). Port figures at SS, worst slack against the
budgets (release 1.1 in brackets): stream inputs 52.7 ps (85.0), stream
outputs 92.9 ps (149.2), AXI inputs 394.3 ps (332.6), AXI outputs 420.8 ps
(410.3); hold at the stream inputs 103.8 ps (95.8), at the AXI inputs 80.8
ps (69.7).

SRAM clock pins
---------------

``make sram-clock-timing`` on run 18's layout (latency as the capture
clock of the worst path into the memory's data pins; skew of the worst path
into the SRAM and out of it; slack of each gate's enable):

=============================  ===================  ===================
figure                         SS                   FF
=============================  ===================  ===================
register-file pin latency      252.9 to 267.5 ps    155.7 to 165.4 ps
register-file pin slew         53.9 to 55.7 ps      28.2 to 30.2 ps
rclk against wclk              within 0.6 ps        within 0.6 ps
subband RAM pin latency        249.1 to 260.0 ps    158.0 to 161.3 ps
subband RAM pin slew           29.1 to 30.5 ps      15.5 to 17.1 ps
skew, worst path in            5.8 to 27.2 ps       2.9 to 16.5 ps
setup slack in (RF, RAM)       10.5, 10.2 ps        319.2, 281.1 ps
hold slack in (RF, RAM)        73.5, 103.3 ps       4.4, 18.1 ps
gate enable setup, hold        10.4, 174.9 ps       357.1, 82.5 ps
=============================  ===================  ===================

Run 17's register-file pins were 262 to 283 ps at SS with 62 to 64 ps of
slew, and 151 to 165 ps at FF with about 31 ps. The worst enable setup
slack is subband RAM 2's gate at SS, 10.4 ps.

Spare cells, tried and left out
-------------------------------

A trial added 17 sets of spare gates after global placement (each of 14
RVT gates and 3 tie-low cells, inputs tied, outputs open, dont_touch), at
the centres of the register block, the sequencer, the beam, delay and
quantizer engines and each lane: 289 cells. The placement changed with
them, and the trees came out earlier: clk's latest insertion at SS 270.3
ps (-11.0 against release 1.1), its latest fall 277.8 ps (-12.1) and its
earliest fall 226.1 ps (-10.2), outside the 10 ps that release 1.2 keeps.
The spare cells were left out, and release 1.2 has none.

The same trial stopped the leakage-recovery stage twice: a subband RAM's
write data lost 0.01 and then 0.33 ps with no swapped cell on its path or
its nets. The timer gives a cell's output the worst slew over all its
inputs, so a swap that drives only a side input of a path cell slows the
path, and the stage's search for a swap to take back does not look at
those drivers. The stage did not meet this on the layout of release 1.2;
the fix (drivers of side inputs counted beside the path, and a 0.1 ps drift
allowance under the margin) was tried on the trial layout, where the stage
then finished, and is not in the flow of this release.

Sign-off
--------

Commit 61863bb holds the flow of attempt 3 and the recommitted timing
models. Run 18 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone
of that commit beside the locked limits, with an empty build folder:
``SIGNOFF PASS csie: 29 passed; not applicable: frozen, antenna, levels,
faults, record`` and every own check passed (among them the SRAM clock-pin
check on the routed netlist and on the RTL: 16 of 16 SRAMs clocked exactly
in their access cycles; and the 8 gating mutants, all caught, 4 by the
bench and 4 by the clock-pin check), after 3,352 s. The release run
``signoff run signoff/csie.toml --release -j 8`` on the same build:
``SIGNOFF PASS csie: 30 passed; not applicable:
frozen, antenna, levels, faults`` (lock and record included: the run's
figures within 2% of the ``runs/signoff.csv`` that the first run wrote),
after 2,859 s.

The layout: 629 hold pads on the product branch into the accumulate adds
after the tree, 4 at global route and 1 in the ECO stage; 0 repair buffers
in the accumulate loops in every stage summary; the leakage-recovery stage
swapped 12,306 cells in place (4,186 SLVT to LVT, 6,164 LVT to RVT, 1,956
SLVT to RVT; 11,943 swaps taken back) with a 10 ps setup margin at SS, and
SLVT fell from 9.6% to 3.3% of the standard cells.

Figures of release 1.1 and 1.2
------------------------------

Sign-off figures are those of run 16 (release 1.1), run 17 and run 18
(``build/signoff/csie/report.json``); own figures as named.

=====================================  ==============  ==============  ==============
figure                                 release 1.1     run 17          run 18
=====================================  ==============  ==============  ==============
power_mw, workload at TT (sign-off)    160.8           88.5            88.5
  internal / switching / leakage       115.9/8.6/2.27  44.2/8.2/2.16   44.2/8.2/2.16
  SRAMs (macro)                        138.3           66.8            66.8
own accumulate window (mW)             182.9           168.5           168.5 (-14.4)
own idle window (mW)                   146.2           44.2            44.2 (-69.7%)
leakage, standard cells, TT (mW)       0.1848          0.0904          0.0912 (-51%)
leakage, standard cells, SS 100 C      1.3831          0.8171          0.8213 (-41%)
SLVT / LVT / RVT share (%)             14.6/27.1/58.2  3.3/27.8/68.9   3.3/27.5/69.2
SRAM clock rises without access        2,817,360       0               0
setup, func, SS / TT / FF (ps)         +7.0/+120/+162  +5.4/+118/+174  +4.9/+121/+171
hold, func, SS / FF (ps)               +9.5 / +3.43    +21.4 / +2.82   +18.8 / +2.55
setup, shift, SS (ps)                  +692.0          +680.7          +698.7
mean clk arrival SS / FF (ps)          268.7 / 171.0   263.9 / 166.7   263.4 / 166.0
mean axi_clk arrival SS / FF (ps)      265.2 / 162.1   263.9 / 162.1   262.2 / 160.9
latest clk pin at SS, wclk / rclk      281.7 / 281.2   298.6 / 298.0   280.4 / 279.8
model clk insertion SS (ps)            226.5 to 281.3  226.1 to 298.1  227.8 to 279.8
model clk insertion FF (ps)            144.4 to 178.8  144.0 to 180.4  144.0 to 174.4
model axi_clk insertion SS (ps)        240.3 to 253.8  232.8 to 247.8  233.1 to 247.7
model axi_clk insertion FF (ps)        149.6 to 157.6  146.1 to 156.7  146.4 to 156.3
clock slew at TT (ps)                  27.8            26.4            26.9
static drop VDD / VSS, workload        2.13% / 2.29%   1.37% / 1.38%   1.50% / 1.53%
static drop VDD / VSS, accumulate      not computed    not computed    2.12% / 2.28%
  (own)
lane stage balance spread (ps)         72.7            not recorded    41.8
synthesized cells                      79,124          78,777          78,777
signal wire (um)                       885,464         859,610         861,286
coverage lines / branches              99.3% / 98.5%   99.3% / 98.5%   99.3% / 98.5%
mutants                                29/30, 20/20    29/30, 20/20    29/30, 20/20
=====================================  ==============  ==============  ==============

Sign-off power by group (``make power-groups-signoff`` on run 16's and run
18's per-instance tables; the groups add up to each report's figure):

==============  ===========  ======
group (mW)      release 1.1  run 18
==============  ===========  ======
clock tree      5.62         5.16
clock gates     0.21         0.39
registers       9.81         9.73
lanes           5.30         4.91
broadcast       0.12         0.12
engines         1.21         1.08
interface       0.01         0.01
other           0.22         0.35
SRAM Liberty    104.3        32.80
SRAM specified  34.0         34.0
total           160.8        88.5
==============  ===========  ======

Own power by window (``make power-windows``, windows as in run 17):

==============  ==============  ==============  ==============  ==============
group (mW)      accumulate 1.1  accumulate 1.2  idle 1.1        idle 1.2
==============  ==============  ==============  ==============  ==============
clock tree      7.94            7.46            4.04            3.60
clock gates     0.46            0.91            0.07            0.09
registers       17.22           17.00           4.05            4.05
lanes           15.61           14.51           0.07            0.04
broadcast       0.34            0.35            0.01            0.01
engines         2.09            1.89            0.09            0.02
interface       0.00            0.00            0.02            0.02
other           0.20            0.60            0.10            0.09
SRAM Liberty    105.07          91.75           103.75          2.31
SRAM specified  34.00           34.00           34.00           34.00
total           182.9           168.5           146.2           44.2
==============  ==============  ==============  ==============  ==============

Standard-cell leakage of run 18 by threshold voltage (``make leakage``,
tie cells left out; mW):

=================  ======  ======  ======  ======
corner             RVT     LVT     SLVT    all
=================  ======  ======  ======  ======
TT                 0.0053  0.0614  0.0246  0.0912
SS, 100 C          0.0730  0.6008  0.1474  0.8213
=================  ======  ======  ======  ======

Own figures: ``make power-windows``, ``make leakage``, ``make
ir-drop-accumulate`` and ``make sram-clock-timing`` on ``build/pnr`` of the
working build, which equals run 18's: the working build's DEF and views
were compared with the clone's and are byte-identical. The static drop at
the accumulate power is the project's own grid analysis
(``scripts/ir_drop.tcl``: 168.48 mW, SRAMs at the specified figures plus
their Liberty power over the window); on run 18's layout and the sign-off's
per-instance table the same script reads 1.47% and 1.51% at the workload
power, where the sign-off reads 1.50% and 1.53%. ``make ir-drop-accumulate-selftest`` fails a window
table short of one cell, as it must.

Not met or not done
-------------------

- No spare cells: the trial above moved the clock insertion outside the
  10 ps kept to release 1.1, so a later fix that needs a new gate changes
  the base layers.
- The leakage-recovery stage does not count the drivers of a path cell's
  side inputs when it looks for a swap to take back; it stopped on the
  spare-cell trial layout and not on release 1.2's. The fix is written down
  above and is not in this release's flow.
- The idle window has AXI reads in it (one every 30 clk cycles): the locked
  bench's workload run has no stretch without an occasion, a readback or
  AXI traffic (run 17, part 1).
- The drop at the accumulate power is the project's own grid analysis; the
  sign-off computes the drop at the workload average only, as its
  configuration asks.

Sign-off excerpts
-----------------

The check lines of run 18's ``make signoff`` and the lock, record and verdict
lines of its release run, as the sign-off command printed them:

::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  size         2 of 2 items passed, 50 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 67 s
    PASS  design       14 of 14 items passed, 73 s
    PASS  structure    7 of 7 items passed, 86 s
    PASS  grid         7 of 7 items passed, 100 s
    PASS  crossings    3 of 3 items passed, 171 s
    PASS  lvs          7 of 7 items passed, 386 s
    PASS  bench        16 of 16 items passed, 1006 s
    PASS  coverage     3 of 3 items passed, 1057 s
    PASS  electrical   13 of 13 items passed, 1162 s
    PASS  parasitics   3 of 3 items passed, 1164 s
    PASS  slack        36 of 36 items passed, 1167 s
    PASS  corners      11 of 11 items passed, 1167 s
    PASS  power        4 of 4 items passed, 1675 s
    PASS  routing      6 of 6 items passed, 1736 s
    PASS  exceptions   3 of 3 items passed, 1933 s
    PASS  constrained  19 of 19 items passed, 1933 s
    PASS  clocks       16 of 16 items passed, 1934 s
    PASS  sdc          21 of 21 items passed, 1934 s
    PASS  ir           2 of 2 items passed, 1995 s
    PASS  macros       11 of 11 items passed, 2043 s
    PASS  drc          3 of 3 items passed, 2504 s
    PASS  equiv        6 of 6 items passed, 2552 s
    PASS  gatesim      24 of 24 items passed, 2570 s
    PASS  mutants      2 of 2 items passed, 2626 s
    PASS  rtl          7 of 7 items passed, 2826 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS csie: 29 passed; not applicable: frozen, antenna, levels, faults, record

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS csie: 30 passed; not applicable: frozen, antenna, levels, faults
