Run 22: csie16, sign-off of the closure layout
==============================================

This run signs off csie16's closure layout, trial 21d of run 21, built by
``make csie16-gds`` from commit ed3f62d's flow and commit 270f4bc's RTL (DEF
sha256 eb285060...; a second build gave the same DEF), with its views from
``make csie16-handoff`` committed in ``views/``.

Sign-off
--------

``signoff run signoff/csie16.toml -j 8``, both modes at SS, TT and FF, took
4,599 s, while the own checks below ran beside it. The bench, coverage and
mutant checks read the testbench with the new decode run and its
``[[extra_bench]]`` entry (commit of the testbench below), which the mutant
check counts::

    PASS  rebuilt      4 of 4 items passed
    PASS  bench        16 of 16 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    OPEN  rtl          4 of 6 items passed, 4339 s
            fail registers: 818 of 18101 registers' next states differ from the RTL
            fail macros: 498 of 2860 macro inputs differ from the RTL:
            u_csie.g_subband_ram[3].u_sb_ram.u_ram/wd_in[0], ...
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF OPEN csie16 (not signed off): 28 passed; open: rtl, record;
    not applicable: frozen, antenna, levels, faults

==============================  =====================  =====================
figure                          run 22                 run 20
==============================  =====================  =====================
synthesized cells               84,758                 84,409
setup slack, SS func            +10.0 ps (9.98)        +6.3 ps
hold slack, FF / SS             +3.5 ps / +20.9 ps     +2.6 ps / +21.0 ps
shift setup slack, SS           +658.5 ps              +696.7 ps
clock skew, latency             33.4 ps, 281.9 ps      not compared
power, workload                 100.7 mW (75.1 SRAMs)  98.4 mW (75.0 SRAMs)
static drop, workload           1.11%                  0.79%
utilization                     68.5%                  67.6%
signal wire                     956,255 um             898,258 um
mutants, control mutants        29 of 30, 16 of 20     29 of 30, 15 of 20
==============================  =====================  =====================

The setup slack at sign-off is the 10 ps that leakage recovery leaves; the
layout came out of detailed routing at +31.2 ps by the flow's own timer
(run 21). The register comparison fails as in run 20: the placement clones
of the broadcast register, the sequencer and the lanes' operand selects are
listed only in the final netlist (1,314 registers), and the lane registers
and subband SRAM inputs behind them are unmatched. In the same run the
sign-off's ``equiv`` check of this netlist against its synthesized netlist
passes 6 of 6, and the routed proof (``make csie16-equiv-final``, clones
checked and merged) ends EQUIVALENT.

Two runs of the same check after this run, each with 4 cores, its own out
folder and a scratch configuration that points ``def`` at an unplaced DEF
of the netlist, settle where the miss lies:

=================================================  ==========  ============
netlist under the register comparison              time        result
=================================================  ==========  ============
this run's synthesized netlist                     1,013 s     PASS, 7 of 7
this run's routed netlist, each clone checked      1,006 s     PASS, 7 of 7
against its original and merged into it
(``scripts/clone_pairs.py``, as the routed proof
does)
this run's routed netlist as built                 4,339 s     FAIL (above)
=================================================  ==========  ============

The routed netlist differs from the merged one only by its 1,320 clones,
each of which the clone check finds with its original's flop function and
its original's D, clock and scan-enable sources. The command's help says
that the comparison handles cloned registers, and csie's clones of the
same stage pass it, but csie16's are not paired. The item stays in
``signoff/pending`` with a reason that starts with 'tool:', and the routed
proof (``make csie16-equiv-final``: the clone check, then the merged
netlist proved against the RTL) stands in. No smaller case than this
design was built.

Own checks
----------

Each ran by ``make csie16-CHECK`` on this layout, beside the sign-off:

==========================  ==================================================
check                       result
==========================  ==================================================
scan-shift                  16 of 16 chains flushed
xcheck, reset-pins          passed
slvt-share                  3.2% of 105,750 standard cells
register-fanout             2,233 registers, at most 16 loads (after the fix
                            of the settings reader below; it first read 187)
layout-rules                10 of 10 (placed utilization 68.06%, fences 415 to
                            437 cells)
sram-clocks, -rtl           20 of 20 SRAMs clocked only in access cycles
sram-clocks-selftest        release 1.1's RTL fails (0 of 20), as it must,
                            after the fix of commit b90a43e
sram-clocks-mutants         passed
stage-balance               30.7 ps spread over 16 lanes, read on this run's
                            sign-off netlist and parasitics
power-windows               accumulate 219.27 mW, readback (idle) 53.63 mW
leakage-by-vt               standard cells 0.1031 mW at TT, 0.933 mW at SS
ir-drop-accumulate          1.90% VDD, 1.96% VSS, at most 2.5%
read-views                  352 pins and 678 arcs in each model; clk
                            insertion 230.6 to 293.6 ps at SS, 149.4 to
                            193.2 ps at FF; every port meets its budget
equiv-final                 EQUIVALENT; the clone check passes on 1,320 clones
                            of 832 registers, and its selftest fails as it
                            must
==========================  ==================================================

The first clean-clone CI of these commits failed in csie16's ``make check``:
its fanout mutant passed, because the settings reader took only the first
line of csie16's clone patterns, then written over three lines, and the
check covered 187 sequencer registers. The patterns now stand on one line,
the reader leaves out any value that goes on past its line, so that a check
needing it stops as missing (seen with the three-line patterns:
``FAIL cannot run: settings lack clone_register_patterns``), and the check
covers 2,233 registers. The layout rebuilt from the one-line patterns has
the same DEF (sha256 eb285060...).

Not run or not met in this run: the register comparison (open), the
``record`` check (needs a ``--record`` run of the release build), and the
release run.
