Run 20: csie16, first full pass
================================

This run takes csie16's placement of run 19 through the clock trees,
routing, the ECO stage, leakage recovery and the layout stream, and signs
it off once, however it stands. Figures were read on the layout built from
commit a28a969 (``make csie16-gds``), whose scripts give csie release 1.2's
DEF byte for byte (sha256 61ff149f...).

Flow
----

==================  =========  ========  =========  ========  ==========
stage               SS setup   SS tns    FF hold    overflow  violations
==================  =========  ========  =========  ========  ==========
placed (run 19)     +25.0 ps   0.0       not read   not run   not run
tree built          -47.2 ps   -166.0    -50.0 ps   not run   not run
tree repaired       +2.8 ps    0.0       +3.5 ps    not run   not run
global route        -45.2 ps   -441.6    +5.0 ps    435       not run
routed              -1.9 ps    -7.3      +3.0 ps    0         0
after the ECO       +1.9 ps    0.0       +4.0 ps    0         0
after leakage       +2.5 ps    0.0       +4.3 ps    0         0 markers
==================  =========  ========  =========  ========  ==========

Global routing ended with 435 tracks of overflow on 402 gcell edges (csie's
release layout: 250 on 232), 0.7% of the die above 100%. The worst paths
there were the sequencer's state register to the write data of the four
subband SRAMs (-45.2 ps): ``core_state`` selects the write data of all four
SRAMs, which stand in the corners, about 110 um from the sequencer on the
spine, and hold buffers sit on the same nets. Next came a second-operand
select of lane 3 (-44.0 ps), with 54 ps of clock skew against it. Detailed
routing left no violation, and the ECO stage's repair met setup at SS.
Neither cause is fixed in this run; both are the first items of csie16's
closure.

The tree stage balances the two trees' mean arrivals with buffers at the
earlier root. At csie's tolerance of 6 ps the eleventh buffer left axi_clk
7.2 ps early and a twelfth would have made it 8.3 ps late, so the stage
stopped. csie16's tolerance is 8 ps (the trees end 6.9 ps apart at SS).

The leakage stage first stopped on an endpoint of the beam engine that was
already under its 10 ps margin at its input (2.9 ps) and fell by a
hundredth of a ps with no swapped cell on its path, beside it or on a side
input. It counts side-input drivers in csie16 and lets such an endpoint
drift by up to 0.1 ps; csie keeps neither, so its rebuild is unchanged. It
then changed the threshold of 12,039 cells (3,261 SLVT to LVT, 1,607 SLVT
to RVT and 7,171 LVT to RVT) in 194 s::

    before  104953 cells  SLVT   7883   7.5%  LVT  34305  32.7%  RVT  62765  59.8%
    after   104953 cells  SLVT   3015   2.9%  LVT  30395  29.0%  RVT  71543  68.2%
    leakage ss timer standard cells 1.1716 mW before, 0.8884 mW after, 24.2% lower
    leakage tt liberty standard cells 0.1877 mW before, 0.1219 mW after, 35.1% lower

The 836 dont_touch cells (the 832 spare gates and the four synchronizer
flops) were not swapped. The first sign-off run stopped in its netlist
reader: each spare group's tie net had the name of its tie cell, which
Verilog does not allow in one module. The nets were renamed and the layout
built again from the global placement, with the same figures.

The routed netlist, with its clones merged, is equivalent to the RTL
(``make csie16-equiv-final``), and so is the synthesized one (``make
csie16-equiv``). The early sign-off of the synthesized netlist (``make
csie16-early``) passed its four checks.

Sign-off
--------

``signoff run signoff/csie16.toml -j 8`` on that layout, both modes (func
and shift) at SS, TT and FF, took 4,613 s::

    PASS  structure    7 of 7 items passed
    PASS  crossings    3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    FAIL  rtl          5 of 6 items passed
            fail registers: 724 of 17588 registers' next states differ from the RTL:
            u_csie.g_lane[0].u_lane.ctrl_clear_q, u_csie.g_lane[0].u_lane.ctrl_slot_q[1], ...
    PASS  mutants      2 of 2 items passed
    PASS  goals        2 of 2 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for csie16: run once with --record, and commit it
    SIGNOFF FAIL csie16 (not signed off): 27 passed; failed: rtl, record;
    not applicable: frozen, antenna, rebuilt, levels, faults

Both misses stand in ``signoff/pending``, so the next run ends OPEN if
nothing else fails. The register pairing of the ``rtl`` check finds no
partner for 9 registers of the RTL that synthesis merged with equal ones
(``u_csie.delay_ce``, ``u_quant.delay_slot``, ``u_quant.group``) and for
671 registers of the layout, most of them the clones of placement, and the
lane registers behind them are reported unmatched or undecided. csie, with
the same clone stage, passes the check (7 of 7 on its rebuilt layout, 1,468
s). The proofs with registers free, of the synthesized and of the routed
netlist against the RTL, end EQUIVALENT. The cause is not found yet. The
record miss needs a ``--record`` run after closure.

================================  ==========================  ===================
figure                            csie16, run 20              csie, release 1.2
================================  ==========================  ===================
synthesized cells                 84,409                      78,777
die                               250.884 x 156.870 um        239.868 x 149.850 um
routed utilization                67.6%                       68.1%
setup slack, SS func              +6.3 ps                     +4.9 ps
hold slack, FF / SS               +2.6 ps / +21.0 ps          +2.6 ps / +18.8 ps
shift setup slack, SS             +696.7 ps                   +698.7 ps
clk mean arrival SS / FF          286.3 / 181.6 ps            not compared
power, workload                   98.4 mW (75.0 mW SRAMs)     88.5 mW
static drop, workload             0.79%                       1.50% / 1.53%
signal wire                       898,258 um                  861,286 um
router violations, DRC            0, 0                        0, 0
lane_cycles, occasion_cycles      574,880, 35,930             574,704, 47,892
================================  ==========================  ===================

Own checks
----------

Each ran by ``make csie16-CHECK`` on this layout with 4 threads:

==========================  ==================================================
check                       result
==========================  ==================================================
layout-rules                10 of 10 passed (placed utilization 67.16%, fences
                            416 to 442 cells); its 7 mutants all fail
slvt-share                  2.9% of the cells
register-fanout             at most 16 loads
reset-pins, xcheck          passed
scan-shift                  16 of 16 chains flushed
sram-clocks, -rtl           20 of 20 SRAMs clocked only in access cycles;
                            8 of 8 gating mutants caught
stage-balance               10.9 ps spread over 16 lanes, read on the
                            layout's own netlist and SPEF (no sign-off run
                            folder was present then)
power-windows               accumulate 215.05 mW, readback (idle) 52.17 mW
ir-drop-accumulate          1.90% VDD, 1.96% VSS, at most 2.5%
leakage-by-vt               standard cells 0.0989 mW at TT, 0.889 mW at SS
==========================  ==================================================

Each self-test was seen to fail on its bad input for csie16 too. The
accumulate power and its drop confirm the estimate of run 19 (214 mW, 1.84%
and 1.91% by the same script). Release 1.2's targets relative to release
1.1 do not apply to csie16; its figures above are given to the chip as its
own.

Not run or not met in this run: the ``rtl`` register pairing and the
``record`` check (pending), the hand-off views and their reading, which
follow with closure, and the sign-off's stage balance on the sign-off
parasitics, which ``make csie16-signoff`` runs after the command.
