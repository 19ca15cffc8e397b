Run 25: release 2.1, repairs at the AXI and report ports
========================================================

Release 2.0 had two faults that show at the ports of both macros, and the
CI flow gate let a layout with opens pass. This run repaired the RTL and
the gate, built both macros again through the unchanged flow on a new
machine, recorded the sign-off figures that the new layouts move, ran every
own check and signed both macros off with the release bars.

Faults and repairs
------------------

An AXI write withdrawn with axi_rst_n was carried out. The slave raised
AWREADY and WREADY one cycle after it saw the valids and, on the next edge,
made a request without checking that the valids were still high. A master
that drops its valids as axi_rst_n falls, as AXI requires, had its write
carried out all the same, and an arm written that way was taken and kept
over the reset (STATUS 00000C40 in csie, 00001040 in csie16). A withdrawn
read started a crossing. The slave now makes a request only on an edge
where valid and ready are both high, and otherwise returns to idle (commit
57e86bf).

IRQ_STATUS.done was lost when rst_n fell just after the last report word.
The done event ran from the quantizer's done through the sequencer's
occ_done and two stretch registers, all cleared by rst_n, so a reset that
took effect before an axi_clk edge had seen the stretch cut it, and a last
word moved on the first or second edge after the pin fell never reached
occ_done. The done event now starts at the ports' handshake of the last
report word and runs through registers that only the axi_clk domain's
reset clears, with the same delay as before, so a clear of IRQ_STATUS meets
it on the same edges as in release 2.0 (commit 57e86bf).

The route and ECO stages wrote the router's open count as ``wiring faults
N``, which ``scripts/flow_gate.py`` did not read. The gate now fails on a
count above 0 that ``signoff/pending`` does not list and on a summary
without a count, the finish stage writes its own count, and its
extraction, which feeds the hand-off SPEF and both timing models, stops on
an open. The gate's self-test fails three bad summaries in ``ci-flow``
(commit 29ea23e).

The testbench steps that fail on the RTL of release 2.0 and pass on the
repaired RTL are in the reset_axi and reset_core runs (commit bc36df0,
``tb/README.rst``, Transfers at a reset). Both runs also passed once on a
scratch copy of the repaired RTL whose csie defaults to LANES = 8 (ending at
clk cycles 115,100 and 230,038), which is not part of the bench. The withdrawn read of reset_axi
was not seen to fail on any RTL, because axi_rst_n clears the slave and the
crossing before a response could be raised.

Layouts
-------

The RTL change gives both macros a new synthesis and a new layout through
the flow of release 2.0. On this machine the same flow first rebuilt
release 2.0's csie DEF byte for byte from the RTL before the repair (sha256
61ff149f...), so the new layouts differ from release 2.0's by the RTL
alone.

csie16's first new layout failed the own register-fanout check: one copy
of the subband select flag g_memory[3].flags[1] (147 loads in ten copies of
at most 15) read 16 loads from global route on, because repair split an
AO22 of subband SRAM 3 into an AND2 and an AO21 that both read the flag.
The ECO stage now moves such loads to the nearest copy of the same register
with room, on a net of the same polarity, and reroutes both nets (commit
356ed32). In csie16 one pin moved 10.1 um; in csie nothing moved, and its
DEF was the same.

==============================  =====================  =====================
flow figure                     csie                   csie16
==============================  =====================  =====================
DEF sha256                      6d474d64...            ce11cf42...
synthesized cells               80,294 (78,777)        84,907 (84,758)
setup at SS, finish stage       +10.0 ps               +9.9 ps
hold at FF, finish stage        +4.1 ps                +3.9 ps
router violations, DRC markers  0, 0                   0, 0
wiring faults, ECO and finish   0, 0                   0, 0
loads moved by the ECO stage    0                      1
==============================  =====================  =====================

Figures in parentheses are release 2.0's. The abstracts and pin files are
byte-identical to release 2.0's, and the timing models are new. csie's clk
tree has one level more than release 2.0's (9 against 8), so its clock tree
paths at SS rise by 11 to 15 ps on clk and, as the flow balances axi_clk to
clk, by 24 to 28 ps on axi_clk. That moves csie's insertion out of the
10 ps that release 1.2 kept to release 1.1's (integration notes, Changes
from release 2.0 to release 2.1). csie16's paths rise by up to 16 ps on clk
and 3 ps on axi_clk.

Sign-off
--------

``--record --only size,placement,routing,slack,power,constrained,exceptions``
renewed the figures that the new layouts move in ``runs/signoff.csv``,
each macro in its own out folder, before the release runs.

``signoff run signoff/csie16.toml -j 15 --release`` and then the same for
csie, one after the other, each in its own out folder, with nothing heavy
beside the runs:

::

    csie16:
    PASS  rtl          7 of 7 items passed, 2273 s
            note: not a full proof: 136 of 59777 compare points rest on 20000
            random cycles (u_csie.u_beam.product[10], ...)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS csie16: 30 passed; not applicable: frozen, antenna, levels, faults

    csie:
    PASS  rtl          7 of 7 items passed, 2153 s
            note: not a full proof: 134 of 52483 compare points rest on 20000
            random cycles (u_beam.product[10], ...)
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS csie: 30 passed; not applicable: frozen, antenna, levels, faults

==============================  =====================  =====================
figure                          csie                   csie16
==============================  =====================  =====================
verdict, ``--release``          PASS, 30 passed        PASS, 30 passed
setup slack, SS func            +8.9 ps                +11.1 ps
hold slack, FF / SS             +2.0 ps / +19.1 ps     +4.2 ps / +14.3 ps
shift setup slack, SS           +644.8 ps              +689.5 ps
power, workload                 89.1 mW (66.8 SRAMs)   100.7 mW (75.1 SRAMs)
static drop, VDD / VSS          1.40% / 1.08%          0.77% / 0.79%
clk mean arrival, SS / FF       277.9 / 175.4 ps       299.1 / 188.2 ps
axi_clk mean arrival, SS / FF   285.2 / 173.5 ps       289.2 / 176.1 ps
utilization                     68.1%                  68.6%
signal wire                     877,323 um             972,660 um
coverage, lines / branches      99.3% / 98.5%          99.2% / 98.4%
mutants, control mutants        29 of 30, 20 of 20     29 of 30, 15 of 20
clock skew                      21.1 ps                36.6 ps
router violations, DRC          0, 0                   0, 0
record                          18 of 18               19 of 19
whole run, ``-j 15``            2,156 s                2,275 s
==============================  =====================  =====================

csie's one survivor is mutant 7 of the pilot's core_idle, which job
``pilot_state`` proves invisible. csie16's survivors are 22, 91, 98, 100,
103 and 106, as in runs 23 and 24;
the proofs of five of them and their self-tests pass on the repaired RTL
(``make -f tests/survivor_proofs/proof.mk survivor-proofs
survivor-proofs-selftest``, 7 and 7, and in CI).

Own checks
----------

Every own check passed on both macros. They ran on this run's build, with
the outputs of the record runs above, which read the same layouts and
extract the same parasitics as the release runs below
(``make own-checks SIGNOFF_OUT=build/signoff-record`` and the same for
csie16):

=============================  ==========================  ==========================
check                          csie                        csie16
=============================  ==========================  ==========================
scan shift                     16 of 16 chains             16 of 16 chains
four-state, reset pins         pass, pass                  pass, pass
SLVT share                     3.3%                        3.4%
stage balance, spread          19.3 ps                     20.5 ps
register fanout                at most 16, 1,475           at most 16, 2,253
                               registers                   registers
layout rules                   10 of 10                    10 of 10
SRAM clocks, gating mutants    16 of 16, 8 of 8            20 of 20, 8 of 8
power, accumulate window       169.04 mW                   219.57 mW
power, readback window         44.83 mW                    53.61 mW
standard-cell leakage, TT/SS   0.0928 / 0.8325 mW          0.1042 / 0.9413 mW
drop at the accumulate power   2.13% VDD, 2.29% VSS        1.90% VDD, 1.96% VSS
=============================  ==========================  ==========================

csie's leakage is 50% (TT) and 40% (SS) below release 1.1's, its
accumulate window 13.9 mW below 182.9 mW and its readback window 69.3%
below 146.2 mW, so release 1.2's relative power targets still hold. The
first own-check run of csie16, on the layout before the ECO stage's load
move, failed ``register-fanout`` (17 loads with the scan input on the copy
g_memory[3].flags[1]_clone4); every other check passed there.

CI
--

``.ci/run`` (``make ci``) passed on a clean clone of commit 4fd75b6 with
an empty HOME in 1,473 s, beside the record run of csie16 and csie's own
checks. It rebuilt csie's DEF to the committed digest (6d474d64...), and
both flow gates and their self-tests passed.

Not met or not done
-------------------

- csie's clock insertion is no longer within 10 ps of release 1.1's, the
  bound that release 1.2 kept (design review DR-23); the chip must take the
  new figures from the integration notes.
- The withdrawn covariance read of the reset_axi run has not been seen to
  fail (``tb/README.rst``, Not covered).
- ``make signoff`` was not run as one command from a fresh clone: the
  release runs read this machine's build, which the clean-clone CI run
  rebuilt to the same csie DEF digest.
- Release 1.1's metal-only ECO (``flow/eco_release.tcl``, ``make eco-base
  eco-layout``) is not part of the build or CI and was not run here; it last
  ran at commit 2796fd6 (run 16).
