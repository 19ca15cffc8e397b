Run 15: release 1.0
===================

Run 15 is the sign-off of release 1.0, made on a fresh clone of commit
4010111 with an empty build folder. ``make signoff SIGNOFF_FLAGS=--record``
rebuilt the block from synthesis to the GDS and the hand-off views, ran the
whole sign-off and the project's own checks, and ended with exit 0 after
2,780 s. ``signoff run signoff/csie.toml --release -j 8`` then ran on the
same build. The RTL is that of the freeze (commit 9194e3d), the testbench
that of commit 21629e9, and the layout scripts and settings those of run 14,
so the layout equals run 14's. The placed and final DEF files of runs 14
and 15 are byte-identical, and KLayout's layout comparison found the two
GDS files equal in cells and shapes (their bytes differ, which was not
traced further).

The clone first stood in a folder whose parent holds no copy of the
specification's locked limits, so the lock check of ``make signoff`` had
nothing to compare (N/A). The clone and its build were then moved beside the
project's own checkout, where the locked limits are found, and the release
run compared them (lock PASS, 2 of 2 items). The release run's first attempt
in the old folder was stopped for that reason before it had judged anything
but the lock.

Sign-off of make signoff
------------------------

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  lvs          7 of 7 items passed, 454 s
   PASS  slack        36 of 36 items passed, 837 s
   PASS  bench        16 of 16 items passed, 1191 s
   PASS  equiv        6 of 6 items passed, 1621 s
   PASS  power        4 of 4 items passed, 1792 s
   PASS  coverage     3 of 3 items passed, 1804 s
   PASS  drc          3 of 3 items passed, 1913 s
   PASS  ir           2 of 2 items passed, 2050 s
   PASS  gatesim      24 of 24 items passed, 2335 s
   PASS  mutants      2 of 2 items passed, 2352 s
   PASS  rtl          7 of 7 items passed, 2380 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS csie: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The recorded figures equal those committed in ``runs/signoff.csv`` by run
14, so the file did not change. The own checks of the same ``make signoff``:

.. code-block:: text

   PASS scan shift: 16 of 16 chains shift through exactly their length (5 s in all)
   PASS four-state check: XCHECK PASS 6 report words (21 files, 0.4 s, exit 0, log build/checks/xcheck/sim.log)
   PASS reset pins (build/pnr/final.v)
   PASS SLVT share: 14.5% of 97677 standard cells, at most 28% (build/pnr/final.def)
   PASS stage balance: worst slack from 7.0 ps (stage 5) to 79.7 ps (stage 3), spread 72.7 ps, at most 120 ps, 12 lanes
   PASS register fanout: 1476 broadcast and sequencer registers, at most 16 loads, limit 16
   PASS pins: 198 north, 154 south, layers M5 M7
   PASS macros: 4 subband memories (FN west, N east, pins to the centre), 12 lane memories in strips, pins towards their accumulators
   PASS routing layers: signal M2-M7, clock M4-M7, top M7
   PASS scan chains: 16 chains, lengths 302 (axi_clk) and 1087 to 1088 (clk)
   PASS own-checks

Release run
-----------

``signoff run signoff/csie.toml --release -j 8 --out build/signoff/csie-release``
ended with exit 0 after 2,239 s. The release bars allow nothing open, and
the record check compared the run's figures with ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 275 s
   PASS  coverage     3 of 3 items passed, 576 s
   PASS  slack        36 of 36 items passed, 718 s
   PASS  equiv        6 of 6 items passed, 1059 s
   PASS  bench        16 of 16 items passed, 1136 s
   PASS  power        4 of 4 items passed, 1141 s
   PASS  clocks       16 of 16 items passed, 1405 s
   PASS  ir           2 of 2 items passed, 1554 s
   PASS  routing      6 of 6 items passed, 1720 s
   PASS  drc          3 of 3 items passed, 1815 s
   PASS  mutants      2 of 2 items passed, 2214 s
   PASS  gatesim      24 of 24 items passed, 2214 s
   PASS  rtl          7 of 7 items passed, 2216 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS csie: 30 passed; not applicable: frozen, antenna, levels, faults

The checks not shown (size, placement, design, structure, grid, crossings,
macros, parasitics, electrical, corners, exceptions, constrained, sdc)
passed as well. Frozen, antenna, levels and faults do not apply: nothing is
frozen, ASAP7 has no antenna rules, the block has no hardened sub-block, and
the configuration lists no fault.

Figures
-------

=================================  =====================================
figure                             run 15
=================================  =====================================
netlist cells (sign-off count)     79,840 (79,449 without buffers and
                                   ties)
setup slack, func, SS              +7.0 ps, lane 6 SRAM read-modify-write
hold slack, func, SS / FF          +9.5 / +3.4 ps
setup slack, shift, SS             +692.0 ps
clock port skew, SS, clk           15.5 ps (at most 37.0)
clock slew                         27.8 ps (at most 60)
utilization                        68.1%
die                                239.868 x 149.850 um, 35,944 um2
signal wire                        885,460 um, M2 to M7
router and DRC violations          0 and 0
power, workload, TT                160.8 mW (138.3 mW SRAMs)
static drop VDD / VSS              2.13% / 2.29% (at most 2.5%)
occasion_cycles x LANES            47,892 x 12 = 574,704
coverage, lines / branches         99.1% / 98.3%
mutants caught                     29 of 30 (the survivor proved
                                   unobservable), 20 of 20
=================================  =====================================

Power and drop rest on the kit's SRAM models, whose Liberty power the
sign-off adds to the specified SRAM figures, so both are estimates. The
layout picture in the README (``runs/csie_routed.png``) is this layout,
drawn by ``make picture-routed``.

Not run in this record: ``make equiv-final`` and the mutant proof, which CI
runs on every landing. Both passed in the CI run of commit 8399257, on a
layout that CI built with the same RTL and layout scripts.
