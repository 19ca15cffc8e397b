Run 16: release 1.1, a functional ECO on the layout of release 1.0
===================================================================

Release 1.0 answered a covariance read SLVERR with data 0 when the next
occasion's first beat was accepted while the read was in flight, although
the sequencer's zero pass waits for the read and the old entry is fetched
(design review DR-18). The testbench's new sweep in the b2b run failed on
the RTL of release 1.0 at d = 18 (commit c0bfcad, ``tb/README.rst``), the RTL
change of commit f32faa6 removed the ``disturbed`` flag, and release 1.1
carries that change into the released layout as an ECO. The layout was not
rebuilt from the changed RTL.

Run 16 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone with an
empty build folder, standing beside the specification's locked limits, so
that the lock was compared, followed by the release run on the same build.
The clone's tree equals that of commit a4e37aa (the commits after it, up to
the release commit 2796fd6, change documents only). ``make signoff`` ended
with exit 0 after 3,124 s.

The start of the ECO
--------------------

``make eco-base`` exports commit 4010111 (release 1.0) with ``git archive``
into ``build/base_src`` and runs that commit's own ``make synth`` and ``make
gds`` into ``build/base``. The rule then compares the sha256 of the rebuilt
``final.def`` with the digest of run 15's, which is written in
``flow/flow.mk``, and stops on a difference. In run 16::

    build/base/pnr/final.def: OK

so the start of the ECO is the layout of run 15, byte for byte. The same
rebuild in the working build gave the same digest.

The change
----------

In the netlist of release 1.0, ``u_regs._2376_`` (AND2x4) forms ok =
!(disturbed || cov_blocked). ok gates the fetched word into every bit of
``cross_result``, and through the inverter ``u_regs._2377_`` and the OAI21
``u_regs._2382_`` it also forms the error bit for both refusals: the read
issued in accumulate or beam (``u_regs._1224_`` = SERVE_ISSUE and
cov_blocked) and the read disturbed in flight. The cones were traced on the
routed netlist with a scratch script. The ECO (``flow/eco_release.tcl``, make target
``eco-layout``):

- both inputs of ``u_regs._2376_`` move to the output net of the nearest
  tie-high cell, ``g_lane[10].u_acc_ram.g_ram.u_ram_7810``, 5.4 um away,
  which also holds a mask pin of lane 10's memory high, so ok is 1;
- ``u_regs._2382_/B`` moves from !ok to ``u_regs._1224_``, so the OAI gives
  !(SERVE_ISSUE && cov_blocked), the error of the refused read only.

A first try that only tied ok high was wrong: it also dropped the error of a
read refused at issue, because ``u_regs._2382_`` built that error from ok.
The sign-off's equivalence check against the synthesized corrected RTL
found it (9 registers' next states differ: ``cross_error`` and 8 bits of
``cross_result``), and the OAI move mended it.

The change is metal-only: no cell is added, removed, moved or resized. Every
pin it needed already existed, since the corrected function is the old one
with the ``disturbed`` term removed, and the constant came from a tie cell
already in the layout. ``disturbed``, its next-state gates and
``u_regs._2377_`` stay in place, unread except through ``disturbed``'s place
in its scan chain. No spare cells were added, because they would change the
base layers (see the integration notes).

The ECO stage's own summary (run 16):

.. code-block:: text

   tie g_lane\[10\].u_acc_ram.g_ram.u_ram_7810 (net net7810, 2 pins), 5.4 um from the gate
   u_regs._2376_/A moved from _6980_ to net7810
   u_regs._2376_/B moved from u_regs._0306_ to net7810
   u_regs._2382_/B moved from u_regs._1222_ to u_regs._1224_
   wiring faults 0
   router violations 0
   drc markers 0
   signal wire 886778 um
   eco            ss  setup wns     4.6  hold wns     9.7
   eco            ff  setup wns   143.1  hold wns     4.1

These slack lines equal those of release 1.0's final stage. The stage
reroutes only the five nets whose pins changed (their wires are destroyed
before an incremental global and detailed route), and takes about 13 s.
A comparison of the NETS sections of the start and ECO DEF files (a scratch
script) found exactly those five nets changed, and identical COMPONENTS,
PINS and SPECIALNETS sections.

Sign-off of make signoff
------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  bench        16 of 16 items passed, 258 s
   PASS  frozen       7 of 7 items passed, 357 s
   PASS  slack        36 of 36 items passed, 513 s
   PASS  coverage     3 of 3 items passed, 518 s
   PASS  lvs          7 of 7 items passed, 586 s
   PASS  clocks       16 of 16 items passed, 1311 s
   PASS  power        4 of 4 items passed, 1469 s
   PASS  routing      6 of 6 items passed, 1938 s
   PASS  ir           2 of 2 items passed, 2015 s
   PASS  equiv        6 of 6 items passed, 2048 s
   PASS  drc          3 of 3 items passed, 2507 s
   PASS  rtl          7 of 7 items passed, 2557 s
   PASS  gatesim      24 of 24 items passed, 2623 s
   PASS  mutants      2 of 2 items passed, 2655 s
           note: survivor 7 (all): rtl/csie_pilot.sv:74: u_despread.core_state[2] inverted in 'core_state == 3'd0', in the logic of u_pilot.core_idle (Yosys's $logic_not, pin A, bit 2 of 3)
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS csie: 30 passed; not applicable: antenna, levels, faults, record

The checks not shown (size, structure, placement, design, grid, crossings,
macros, parasitics, electrical, corners, exceptions, constrained, sdc)
passed as well. ``frozen`` was judged against ``build/base/pnr/final.def``
and kept base layers, placement, clock tree, pins, pin order, outline and
ports, each with 0 changes. ``equiv`` proved the ECO netlist against the
synthesized netlist of the corrected RTL (``files.synth``); ``rtl`` compared
it with the RTL (135 of 52,464 points rest on random cycles, in the beam
engine's multiplier, as before). The mutants' survivor is the pilot mutant
of release 1.0, proved unobservable by ``tests/mutant_proof/``.

The own checks of the same ``make signoff``, on the ECO layout:

.. code-block:: text

   PASS scan shift: 16 of 16 chains shift through exactly their length (7 s in all)
   PASS four-state check: XCHECK PASS 6 report words (21 files, 0.6 s, exit 0, log build/checks/xcheck/sim.log)
   PASS reset pins (build/eco/final.v)
   PASS SLVT share: 14.5% of 97677 standard cells, at most 28% (build/eco/final.def)
   PASS stage balance: worst slack from 7.0 ps (stage 5) to 79.7 ps (stage 3), spread 72.7 ps, at most 120 ps, 12 lanes
   PASS register fanout: 1476 broadcast and sequencer registers, at most 16 loads, limit 16
   PASS pins: 198 north, 154 south, layers M5 M7
   PASS scan chains: 16 chains, lengths 302 (axi_clk) and 1087 to 1088 (clk)
   PASS own-checks

``runs/signoff.csv`` changed in three figures: hold slack 3.441 to 3.433 ps,
signal wire 885,460 to 885,464 um, and synth_cells 79,840 to 79,124, which
now counts the synthesized netlist of the corrected RTL, not the layout's.

The routed proof of the project (``make equiv-final``: the ECO netlist, with
the placement's register clones merged, against the synthesized netlist)
was not part of this run. On the same ECO layout in the working build it
ended equivalent in 22 s, and its selftest ended not equivalent, as it must;
CI runs it on every landing.

Release run
-----------

With the run 16 record, the README's release section and
``runs/signoff.csv`` committed as 2796fd6, the clone was brought to that
commit (documents and the recorded figures only; no build input changed)
and ``signoff run signoff/csie.toml --release -j 8 --out
build/signoff/csie-release`` ran on the same build. It ended with exit 0
after 2,674 s. The release bars allow nothing open, and the record check
compared the run's figures with ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 291 s
   PASS  slack        36 of 36 items passed, 445 s
   PASS  lvs          7 of 7 items passed, 459 s
   PASS  bench        16 of 16 items passed, 767 s
   PASS  clocks       16 of 16 items passed, 1020 s
   PASS  equiv        6 of 6 items passed, 1256 s
   PASS  coverage     3 of 3 items passed, 1760 s
   PASS  routing      6 of 6 items passed, 1945 s
   PASS  power        4 of 4 items passed, 2028 s
   PASS  drc          3 of 3 items passed, 2193 s
   PASS  ir           2 of 2 items passed, 2207 s
   PASS  gatesim      24 of 24 items passed, 2590 s
   PASS  mutants      2 of 2 items passed, 2628 s
   PASS  rtl          7 of 7 items passed, 2654 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS csie: 31 passed; not applicable: antenna, levels, faults

The checks not shown (placement, grid, design, size, structure, crossings,
electrical, parasitics, corners, macros, exceptions, constrained, sdc)
passed as well. Antenna, levels and faults do not apply: ASAP7 has no
antenna rules, the block has no hardened sub-block, and the configuration
lists no fault.

Before and after
----------------

=================================  ============================  ============================
figure                             release 1.0 (run 15)          release 1.1 (run 16)
=================================  ============================  ============================
placed standard cells              97,677                        97,677
cells added / removed / resized    (start)                       0 / 0 / 0, 0 moved
nets rerouted                      (start)                       5
synthesized netlist, cells         79,840                        79,124 (corrected RTL; the
                                                                 layout keeps release 1.0's)
setup slack, func, SS / TT / FF    +7.0 / +120.5 / +162.5 ps     +7.0 / +120.5 / +162.5 ps
hold slack, func, SS / TT / FF     +9.5 / +6.3 / +3.44 ps        +9.5 / +6.3 / +3.43 ps
setup slack, shift, SS / FF        +692.0 / +718.8 ps            +692.0 / +718.8 ps
hold slack, shift, SS / FF         +9.5 / +3.44 ps               +9.5 / +3.43 ps
clock port skew, SS, clk           15.5 ps                       15.5 ps
clock slew                         27.8 ps                       27.8 ps
signal wire                        885,460 um                    885,464 um
router and DRC violations          0 and 0                       0 and 0
power, workload, TT                160.8 mW (138.3 mW SRAMs)     160.8 mW (138.3 mW SRAMs)
static drop VDD / VSS              2.13% / 2.29%                 2.13% / 2.29%
coverage, lines / branches         99.1% / 98.3%                 99.3% / 98.5%
mutants caught                     29 of 30, 20 of 20            29 of 30, 20 of 20
occasion_cycles x LANES            574,704                       574,704
=================================  ============================  ============================

No slack fell by more than 2 ps: the largest change is hold at FF, 0.008 ps
lower, in the lane 11 path of both releases. The ECO's nets are not on any
worst path. The path through the moved OAI pin has +199.7 ps of setup slack
at SS (ECO stage report). Coverage rose with the b2b sweep.

Power and drop rest on the kit's SRAM models, so both are estimates, as in
run 15. The layout picture in the README is the ECO layout, drawn by ``make
picture-routed`` from the ECO layout.
