Run 14: power and static drop judged by the sign-off
=====================================================

The specification's limits now give the SRAM power for the two memories of
the 12-lane layout only (1.5 mW for each fakeregfile_64x64, 4.0 mW for each
fakeram_256x128) and hold the frozen outline as a goal. The sign-off command
had refused power and ir in runs 12 and 13 for the old entry, so this is the
first run in which both are judged. The RTL, constraints and flow scripts are
those of run 13. The layout was rebuilt from an empty build folder (``make
synth``, ``make gds``) and came out as in run 13, to the same slack, wire
length and cell count.

Power and drop
--------------

``signoff run signoff/csie.toml --only power,ir -j 8`` on the routed layout,
with the activity of the workload run in func mode:

.. code-block:: text

   PASS  power        4 of 4 items passed, 825 s
           note: the power of fakeregfile_64x64, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 986 s
           note: static, with ideal supplies: VDD over its 11 pin shapes on M9; VSS over its 11 pin shapes on M9
   power total 160.8 mW on the run test=workload, mode func, corner TT
   ir drop/VDD 2.1299 % (at most 2.5), 14.9 mV at g_lane[9].u_acc_ram.g_ram.u_ram (152.26, 41.352)
   ir drop/VSS 2.2923 % (at most 2.5), 16 mV at g_lane[3].u_acc_ram.g_ram.u_ram (127.444, 108.672)

Of the 160.8 mW, 138.3 mW are the SRAMs. The per-instance power file gives
104.3 mW of Liberty power for the 16 SRAM instances (87.2 mW for the 12
register files, 15.1 mW for the four RAMs, almost all of it internal power of
the kit's SRAM models), and the command adds the specified 34 mW on top. The
standard cells draw 22.5 mW.

The project's own drop estimate of run 13 (``make ir-drop``) had read 1.47%
on VDD and 1.32% on VSS at 56.5 mW. It replaces each SRAM's Liberty power by
the specified figure, so it counted 34 mW for the SRAMs where the command
counts 138.3 mW. With ``MACRO_LIBERTY=1`` the estimate adds the Liberty power
as the command does. On this run's power file it then read:

========================  ===========  ===========  ===========
drop at the workload      power        VDD          VSS
========================  ===========  ===========  ===========
own estimate, run 13      56.5 mW      1.47%        1.32%
own estimate, this run    56.5 mW      1.47%        1.32%
own estimate, SRAMs'      160.8 mW     2.06%        2.24%
Liberty power added
sign-off, this run        160.8 mW     2.13%        2.29%
========================  ===========  ===========  ===========

At equal power the two analyses agree within 0.07 points. The difference in
run 13's figures is therefore the SRAM power, not the grid or the solver.
The remaining gap of 0.05 to 0.07 points was not traced. The layer
resistances are a likely cause, since the estimate takes them from the
platform's RC settings. Both worst
points lie at lane SRAMs, whose internal power is the largest single load.
The drop is within the limit on both rails, 0.21 points below it on VSS, so
the grid was not changed. The estimate is no longer one of the own checks
and no longer stands in for a sign-off figure.

Whole sign-off
--------------

``signoff run signoff/csie.toml -j 8 --record`` on the same build ended in
2,564 s with every check passed but ``rebuilt``, because the hand-off views
had not been built into ``build/handoff`` when it started (``make signoff``
now builds them first). After ``make handoff``, ``signoff run --only
rebuilt`` passed 4 of 4 items.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 895 s
   PASS  bench        16 of 16 items passed, 901 s
   PASS  coverage     3 of 3 items passed, 903 s
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed, 1792 s
   PASS  drc          3 of 3 items passed, 1891 s
   PASS  rtl          7 of 7 items passed, 2244 s
   PASS  mutants      2 of 2 items passed, 2539 s
   PASS  gatesim      24 of 24 items passed, 2564 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL csie (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

=================================  ===========================  ===========================
figure                             run 13                       run 14
=================================  ===========================  ===========================
netlist cells (sign-off count)     79,840                       79,840
setup slack, func, SS              +7.0 ps                      +7.0 ps
hold slack, func, SS / FF          +9.5 / +3.4 ps               +9.5 / +3.4 ps
setup slack, shift, SS             +692.0 ps                    +692.0 ps
clock skew / port skew / slew      30.3 ps / 15.5 ps / 27.8 ps  30.3 ps / 15.5 ps / 27.8 ps
utilization                        68.1%                        68.1%
signal wire                        885,460 um                   885,460 um
router and DRC violations          0 and 0                      0 and 0
power, workload, TT                refused                      160.8 mW
static drop VDD / VSS              refused                      2.13% / 2.29%
die area (goal 35,945 um2)         35,944 um2                   35,944 um2
occasion_cycles x LANES            574,704                      574,704
coverage, lines / branches         99.1% / 98.3%                99.1% / 98.3%
mutants caught                     29 of 30, 20 of 20           29 of 30, 20 of 20
=================================  ===========================  ===========================

The worst setup path is still the lane 6 SRAM read-modify-write loop
(``rdata_out[40]`` to ``wdata_in[46]``), and the worst hold path the lane 11
product register into its SRAM's write data at FF.

Own checks
----------

``make own-checks`` passed on this layout in 84 s:

.. code-block:: text

   PASS scan shift: 16 of 16 chains shift through exactly their length (5 s in all)
   PASS four-state check: XCHECK PASS 6 report words (21 files, 0.5 s, exit 0, log build/checks/xcheck/sim.log)
   PASS reset pins (build/pnr/final.v)
   PASS SLVT share: 14.5% of 97677 standard cells, at most 28% (build/pnr/final.def)
   PASS stage balance: worst slack from 7.0 ps (stage 5) to 79.7 ps (stage 3), spread 72.7 ps, at most 120 ps, 12 lanes
   PASS register fanout: 1476 broadcast and sequencer registers, at most 16 loads, limit 16
   PASS pins: 198 north, 154 south, layers M5 M7
   PASS macros: 4 subband memories (FN west, N east, pins to the centre), 12 lane memories in strips, pins towards their accumulators
   PASS routing layers: signal M2-M7, clock M4-M7, top M7

The last three lines come from the new ``layout-rules`` check, which runs the
whole floorplan check on the routed DEF. Its five spoiled copies (two pins
swapped, a subband SRAM unmirrored, a lane SRAM turned, a pin and routing on
M8, a cell in a keep-out) each failed it.

Not run in this record: the testbench after the enable steps of the errors
run and the axi run's fix, which the whole sign-off of the next run covers.
