Run 13: reset assertion, arm and the routed proof
=================================================

A second reading of the plan found three cases (DR-15 to DR-17 of the design
review). Two of them needed RTL changes, and this run takes the changed RTL
(commit 9194e3d, testbench commit 8c3d17d) from synthesis through the layout
flow to a whole sign-off run. The floorplan and flow settings are those of
run 12, but for the name of the synchronizer cell.

Reset assertion (DR-15)
-----------------------

Each reset synchronizer had an asynchronous clear, so the synchronized reset
fell with the pin, between clock edges. The AXI read path and the gated
handshake outputs then saw a change that no timing check covers. The
synchronizers are now two plain flops (DFFHQNx1, RVT, kept as instantiated
by synthesis), and the reset asserts and releases on the second edge of its
own clock after the pin changes. ``make reset-pins`` (``scripts/reset_pins.py``)
checks that each reset pin reaches only its synchronizer's first D input and
that no flop has a live asynchronous set or clear. It fails on the netlists
of run 12 (rst_n reached the clear of the DFFASRHQNx1 synchronizers) and
passes on both netlists of this run. The testbench checks in every run that
each handshake output changes only within 10 ps of a rising edge of its own
clock, with the reset pins driven at random points of a cycle.

Mixed configuration (DR-16)
---------------------------

The generators were positioned from the live registers, and the shadow took
the registers at the first beat, so a beat accepted between the C_INIT and
PRB_START writes started an occasion with two settings. A write of CTRL.arm
in idle now copies the whole configuration once, the generators are
positioned from the copy, and elem_ready waits for both. The partial run
offers the first beat right after a C_INIT write and writes PRB_START after
that beat is accepted; the report and covariance must be those of the armed
configuration.

Rotated SRAMs (DR-17)
---------------------

Already met by run 10 (DR-14): every SRAM stands at R0, MY, MX or R180. The
floorplan check now has a mutant that turns a lane SRAM by 90 degrees, and
rejects it (``lane 0 memory turned (W)``).

Before and after
----------------

The current testbench and two directed runs were made on the RTL of commit
e0588a2 (before the change) and on the current RTL, in Verilator and the
simulator named in ``tools/README.rst``. Both simulators gave the same lines.

===============================================  ================================  ================================
run                                              RTL of e0588a2                    current RTL
===============================================  ================================  ================================
rst_n falls 300 ps into a cycle, elem_ready      elem_ready falls 300 ps after     elem_ready falls at the second
high                                             the clk edge                      clk edge
beat accepted between the C_INIT and PRB_START   report is neither                 report is partialfirst's (14
writes                                           configuration's (the model of     words)
                                                 partialfirst with partial32's
                                                 C_INIT)
reset_sweep, reset_core (edge assertion)         irq 1,245 ps and elem_ready       pass
                                                 232 ps and 617 ps after the edge
12 testbench runs                                fail (no arm)                     pass
===============================================  ================================  ================================

The stress runs do not show the mixed configuration on the old RTL, because
its occasion starts on the enable write before any other write, so that
case stands on the partial run alone.

=================================  ===========================  ===========================
figure                             run 12                       run 13
=================================  ===========================  ===========================
netlist cells (sign-off count)     78,695                       79,840
setup slack, func, SS              +15.1 ps                     +7.0 ps
hold slack, func, SS / FF          +20.6 / +3.4 ps              +9.5 / +3.4 ps
setup slack, shift, SS             +641.6 ps                    +692.0 ps
clock skew / port skew / slew      35.1 ps / 14.0 ps / 26.7 ps  30.3 ps / 15.5 ps / 27.8 ps
utilization                        67.7%                        68.1%
signal wire                        882,940 um                   885,460 um
router and DRC violations          0 and 0                      0 and 0
occasion_cycles x LANES            574,752                      574,704
coverage, lines / branches         99.2% / 98.5%                99.1% / 98.3%
mutants caught                     30 of 30, 20 of 20           29 of 30, 20 of 20
=================================  ===========================  ===========================

Detailed routing left a hold miss of 1.6 ps at FF (TNS 2.4 ps), which the
ECO stage repaired to +4.1 ps. The flow gate of CI had judged the routed
line and failed on it. It now judges the last stage of the ECO summary.

The worst setup path is now the lane SRAM's read-modify-write loop in lane 6
(``rdata_out[40]`` to ``wdata_in[46]``), which the stage balance check also
finds as its stage 5. The occasion is four cycles shorter because the
testbench now counts from the first accepted beat to the acceptance of the
last.

Sign-off
--------

``signoff run signoff/csie.toml -j 8 --record`` on ``build/pnr/final.def``
ended in 2,549 s:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 414 s
   PASS  slack        36 of 36 items passed, 690 s
   PASS  coverage     3 of 3 items passed, 809 s
   OPEN  power        0 of 1 items passed, 1336 s
   OPEN  ir           0 of 1 items passed, 1336 s
   PASS  clocks       16 of 16 items passed, 1448 s
   PASS  equiv        6 of 6 items passed, 2072 s
   PASS  drc          3 of 3 items passed, 2252 s
   PASS  routing      6 of 6 items passed, 2298 s
   PASS  gatesim      24 of 24 items passed, 2316 s
   PASS  mutants      2 of 2 items passed, 2393 s
   PASS  rtl          7 of 7 items passed, 2549 s
   SIGNOFF OPEN csie (not signed off): 26 passed; open: power, ir

Power and ir were refused again with sign-off command 1.6d, for the same
``macro_mw`` entry as in run 12, and stay as ``tool:`` rows in
``signoff/pending``. The mutant that survives is the pilot generators' idle
decode with bit 2 of the occasion state inverted. The testbench README holds
the argument that no port can see it, which comes from reading the RTL and is
not proved. The testbench gained three width casts and a closing line after
this run started, so bench, coverage, mutants and gatesim were run again on
commit 8a009c4 (see the end of this record).

Own checks
----------

``make own-checks`` passed on this layout:

.. code-block:: text

   PASS scan shift: 16 of 16 chains shift through exactly their length (5 s in all)
   PASS four-state check: XCHECK PASS 6 report words (21 files, 0.4 s, exit 0, log build/checks/xcheck/sim.log)
   PASS reset pins (build/pnr/final.v)
   PASS SLVT share: 14.5% of 97677 standard cells, at most 28% (build/pnr/final.def)
   PASS stage balance: worst slack from 7.0 ps (stage 5) to 79.7 ps (stage 3), spread 72.7 ps, at most 120 ps, 12 lanes
   PASS register fanout: 1476 broadcast and sequencer registers, at most 16 loads, limit 16
   VDD worst static drop 10.31 mV, 1.47% of 0.70 V, at most 2.5%
   VSS worst static drop 9.21 mV, 1.32% of 0.70 V, at most 2.5%

The static drop is that of the project's stand-in, at the 56.49 mW of the
sign-off run's workload power file, with every node of the block's M9
supply pins as a source. It is not the sign-off command's figure.

``make equiv-final`` proved the routed netlist equal to the RTL (exit 0)
after the clone check paired 771 clones of 655 registers and merged them into
their originals. The proof does not cover the power-up values of the 747
broadcast register clones, which sit behind a clock gate, until the first
load (``tools/README.rst``). The damaged-netlist self-tests of both steps
failed as they must.

Testbench re-run
----------------

``signoff run signoff/csie.toml --only bench,coverage,mutants,gatesim -j 6``
on the testbench of commit 8a009c4 and the same netlists ended SIGNOFF
PARTIAL with the four checks passed and the same figures:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 217 s
   PASS  coverage     3 of 3 items passed, 222 s
   PASS  mutants      2 of 2 items passed, 1714 s
   PASS  gatesim      24 of 24 items passed, 1763 s
   figures: bench_lanes=12 bench_occasion_cycles=47892

Coverage stayed at 99.134% of lines and 98.282% of branches, and the
mutants at 29 of 30 (the same survivor) and 20 of 20.

The errors run then gained the steps that clear CTRL.enable during an
occasion and arm while disabled (commit 292be56). The same four checks on
that testbench passed again (bench 254 s, coverage 262 s, mutants 1,390 s,
gatesim 1,572 s), with the same coverage, the same mutant score and the same
survivor.
