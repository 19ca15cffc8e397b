Run 12: first whole sign-off
============================

The routed layout of run 11 (netlist of 78,695 cells, build/pnr/final.def and
final.gds) went through a whole run of the sign-off command, both modes (func
and shift) at SS, TT and FF. The first run (1,634 s) failed structure, power,
ir and record. Structure listed two constant outputs and eleven unread inputs,
all as the interface document specifies them (response bit 0, address bits
1:0, the protection bits and write data bit 31), which now stand under
``[[allow]]`` with their reasons. The second run, with ``--record``, wrote
``runs/signoff.csv`` and ended in 1,491 s:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 56 s
   PASS  bench        16 of 16 items passed, 183 s
   PASS  coverage     3 of 3 items passed, 228 s
   PASS  lvs          7 of 7 items passed, 339 s
   PASS  slack        42 of 42 items passed, 450 s
   PASS  routing      6 of 6 items passed, 1028 s
   PASS  clocks       16 of 16 items passed, 1033 s
   OPEN  power        0 of 1 items passed, 1114 s
   OPEN  ir           0 of 1 items passed, 1114 s
   PASS  equiv        6 of 6 items passed, 1169 s
   PASS  drc          3 of 3 items passed, 1190 s
   PASS  mutants      2 of 2 items passed, 1222 s
   PASS  gatesim      24 of 24 items passed, 1259 s
   PASS  rtl          7 of 7 items passed, 1491 s
   SIGNOFF OPEN csie (not signed off): 26 passed; open: power, ir

============================  ============================
figure                        run 12
============================  ============================
setup slack, func, SS         +15.1 ps
hold slack, func, FF          +3.4 ps
hold slack, func, SS          +20.6 ps
setup slack, shift, SS        +641.6 ps
clock skew                    35.1 ps
port skew                     14.0 ps
clock slew                    26.7 ps
router violations             0
DRC violations                0 (57,506 markers in rules that stock blocks break)
utilization                   67.7%
signal wire                   882,940 um
coverage                      99.2% lines, 98.5% branches
mutants caught                30 of 30, 20 of 20 in control logic
lane_cycles                   574,752 (goal 584,000)
============================  ============================

Power and ir did not run. The locked limits give an SRAM power for
fakeregfile_128x64, the 8-lane accumulator, and the command refuses a power
entry whose macro is not in the layout, so both checks stand in
``signoff/pending`` with reasons that start with ``tool:``. The project's own
static drop script (``make ir-drop``) stands in and reads 112% on VDD, which
is not credible: it applies the platform's per-micron signal-wire resistances
to the straps without their widths. No judged drop figure exists yet.

The DRC deck ran on 72 of the die's 360 windows. The RTL check rests 135 of
51,999 compare points on random cycles (the beam engine's product register).
Equivalence and RTL checks compare with scan_en held at 0, so the scan path
is covered by the scan shift simulation alone.

Own checks on this layout: scan shift, four-state reset check, SLVT share,
register fanout and lane stage balance pass (stage balance from this run's SS
parasitics: worst slack from 18.2 ps in stage 5 to 93.5 ps in stage 3, a spread
of 75.3 ps against 120 ps). The equivalence tool ends undecided on the routed
netlist (773 cloned registers without partner), which ``signoff/pending``
lists.
