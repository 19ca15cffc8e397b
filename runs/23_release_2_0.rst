Run 23: release 2.0
===================

Release 2.0 is csie16's first release, with csie unchanged from release
1.2. Both macros were built from a clean clone with an empty build folder,
and every run below read that build, but for the first run of csie16's
register comparison, which read run 22's build with the same DEF. The
commit under each run is named with it.

The build
---------

``make csie16-synth csie16-gds csie16-handoff`` and ``make synth gds
handoff`` in the clone, side by side (commit 4cf0e56; the commits after it
up to the release change no file that the flows read):

==============================  ============================  ==========================
figure                          csie                          csie16
==============================  ============================  ==========================
synthesized cells (sign-off)    78,777                        84,758
``final.def`` sha256            61ff149f... (release 1.2)     eb285060... (run 22)
views in ``views/``             equal, 4 of 4 (cmp)           equal, 4 of 4 (cmp)
==============================  ============================  ==========================

``make csie16-picture-routed`` on this build redrew ``runs/csie16_routed.png``
byte for byte.

The register comparison
-----------------------

Run 22 listed csie16's register comparison (``rtl``) in ``signoff/pending``
with a 'tool:' reason, since a whole run at 8 cores failed it on the
routed netlist (818 registers) while the same netlist with its clones merged
passed. The comparison was run again alone on run 22's build, ``--only rtl
-j 4`` with its own out folder:

::

    PASS  rtl          7 of 7 items passed, 1501 s
            note: not a full proof: 135 of 59711 compare points rest on 20000
            random cycles (u_csie.u_beam.product[10], ...)
            note: nothing fails under the pending row csie16:rtl in signoff
            1.6d: remove the row if its fault is mended

The row was removed (commit 07f9d29), and csie16's record row with it, as
the record is written in this run, which left ``signoff/pending`` empty.

The first release run of csie, a whole run at 8 cores on this build (commit
07f9d29, ``make signoff-macro SIGNOFF_FLAGS=--release``), then failed the
same check:

::

    FAIL  rtl          4 of 6 items passed, 4394 s
            fail registers: 664 of 16053 registers' next states differ from
            the RTL: delay_ce, g_lane[0].u_lane.ctrl_slot_q[0], ...
            fail macros: 1 of 2284 macro inputs differ from the RTL:
            g_subband_ram[0].u_sb_ram.u_ram/ce_in
            note: 9 registers of the RTL have no partner: u_quant.group[1],
            u_quant.group[0], u_quant.delay_slot[0], delay_ce[2], delay_ce[1]
            and 4 more
            note: 795 registers of the final netlist have no partner:
            u_delay.enable[0], ..., u_quant.delay_slot[0] and 790 more
    SIGNOFF FAIL csie (not signed off): 29 passed; failed: rtl

Every other check of that run passed, record included, with release 1.2's
figures. The netlist is release 1.2's, which run 18 passed. The same check
alone on the same build, ``--only rtl -j 4``, passed 7 of 7 in 1,395 s (136
of 52,525 points on random cycles). In the whole run its steps took far
longer beside the other checks (71 minutes from reading the RTL to its
first proof, against 9 minutes alone).

A second release run of csie, ``signoff run signoff/csie.toml -j 8
--release`` on the same build with ``patience = 8`` in place of 3 (commit
4ccb766, to give every step more time), ended the same way: ``FAIL rtl``
with the same 664 registers and the same nine unpaired ones after 4,057 s,
``SIGNOFF FAIL csie (not signed off): 29 passed; failed: rtl``. That run
reached its first proof 29 minutes after reading the RTL, so the time the
check is given does not decide the outcome, and what does was not found.
The command's build was the same in every run (1.6d). Patience was
set back to 3, and both macros list the comparison in ``signoff/pending``
with a 'tool:' reason (commit 757f4c2). The routed proofs stand in for it
(below).

Release runs
------------

The command takes ``--record`` and ``--release`` only in separate runs
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``). csie16's figures were therefore recorded first, by
``signoff run signoff/csie16.toml --only
lock,design,bench,size,placement,routing,slack,exceptions,constrained,power,goals
--record -j 4`` (commit 4ccb766, 2,802 s, SIGNOFF PARTIAL, 11 passed, 17
figures written, commit 973ff10), beside csie's second release run. Then
``signoff run signoff/csie16.toml -j 8 --release`` ran alone on commit
757f4c2.

::

    FAIL  rtl          4 of 6 items passed, 4115 s
            fail registers: 817 of 18101 registers' next states differ from
            the RTL: u_csie.g_lane[12].u_lane.second_q[2], ... [open: tool: ...]
            fail macros: 498 of 2860 macro inputs differ from the RTL:
            u_csie.g_subband_ram[3].u_sb_ram.u_ram/wd_in[0], ...
            note: 7 registers of the RTL have no partner: u_csie.delay_ce[2],
            u_csie.delay_ce[1], u_csie.delay_ce[0], u_csie.u_quant.group[1],
            u_csie.u_quant.group[0] and 2 more
            note: 1307 registers of the final netlist have no partner:
            u_csie.g_lane[0].u_lane.second_high_q[0]$_DFF_P__clone1, ...
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL csie16 (not signed off): 29 passed; failed: rtl;
    not applicable: frozen, antenna, levels, faults

The same registers that synthesis merged in csie (delay_ce, the
quantizer's group) stand unpaired here too, beside the placement clones.
The mutant check read 15 of 20 control mutants, where run 22 read 16 of 20
on the same layout and bench: the release bars leave out the extra benches,
so the decode run's kill of mutant 91 (``csie_regs.sv:153``, the NUM_DELAYS
decode) does not count (mutant 104, which the command proved equivalent,
is left out of both counts). The survivors are 22, 91, 98, 100, 103 and 106; five of them are proved
invisible at their cone outputs (``tests/survivor_proofs``), and 91 is
killed by the decode run alone.

==============================  =====================  =====================
figure                          csie (second run)      csie16
==============================  =====================  =====================
verdict                         FAIL, 29 passed,       FAIL, 29 passed,
                                failed: rtl            failed: rtl
setup slack, SS func            +4.9 ps                +10.0 ps (9.98)
hold slack, FF / SS             +2.6 ps / +18.8 ps     +3.5 ps / +20.9 ps
shift setup slack, SS           +698.7 ps              +658.5 ps
power, workload                 88.5 mW                100.7 mW (75.1 SRAMs)
static drop, workload           1.53%                  1.11%
utilization                     68.1%                  68.5%
signal wire                     861,286 um             956,255 um
coverage, lines / branches      99.3% / 98.5%          99.2% / 98.4%
mutants, control mutants        29 of 30, 20 of 20     29 of 30, 15 of 20
clock skew                      25.3 ps                33.4 ps
router violations, DRC          0, 0                   0, 0
record                          18 of 18               19 of 19
whole run                       about 4,250 s          about 4,560 s
==============================  =====================  =====================

csie's figures are release 1.2's (run 18) to the last digit given there.

Own checks
----------

``make signoff-macro`` and ``make csie16-signoff-macro`` ran the own checks
on this build after the sign-off command, csie's at commit 07f9d29 and
csie16's at commit 4ccb766 (no check's input differs between them). csie16's
make had met the command's refusal of ``--release --record`` and went on to
the own checks; its stage balance, which reads the sign-off's netlist and
parasitics, could not run then (``FAIL stage balance cannot run: cannot
read build/csie16/signoff/csie16/layout/final.v``) and ran again after the
release run:

==========================  ===============================  ===============================
check                       csie                             csie16
==========================  ===============================  ===============================
scan-shift                  16 of 16 chains                  16 of 16 chains
xcheck, reset-pins          passed                           passed
slvt-share                  3.3% of 97,262 cells             3.2% of 105,750 cells
stage-balance               41.8 ps spread, 12 lanes         30.7 ps spread, 16 lanes
register-fanout             1,491 registers, at most 16      2,233 registers, at most 16
layout-rules                10 of 10                         10 of 10
sram-clocks, -rtl           16 of 16 SRAMs                   20 of 20 SRAMs
sram-clocks-mutants         8 of 8 caught                    8 of 8 caught
power-windows               accumulate 168.48 mW, readback   accumulate 219.27 mW, readback
                            44.24 mW                         53.63 mW
leakage-by-vt               0.0912 mW TT, 0.8213 mW SS       0.1031 mW TT, 0.9330 mW SS
                            (standard cells)                 (standard cells)
ir-drop-accumulate          2.12% VDD, 2.28% VSS             1.90% VDD, 1.96% VSS
==========================  ===============================  ===============================

Every figure equals that of release 1.2 (csie, run 18) and run 22 (csie16).
``.ci/run`` (``make ci``) passed on a clean clone of commit e66bf76 with an
empty HOME in 1,668 s.
The routed proofs, which stand in for the register comparison, ran on this
build with 4 threads:

::

    make equiv-final
    PASS clone pairs: 786 clones of 656 registers, as in the report, each
    with the D, clock and scan enable sources and the function of its original
    Verdict: EQUIVALENT (exit 0)
    make csie16-equiv-final
    PASS clone pairs: 1320 clones of 832 registers, as in the report, ...
    Verdict: EQUIVALENT (exit 0)

Each ran in under two minutes (``EQUIV_FINAL_THREADS=4``), during
csie16's release run. The clone check's self-test, a clone with its D
moved, runs in CI for both macros.

Not met or not done
-------------------

- Neither release run ends SIGNOFF PASS. Each fails only the register
  comparison, which passes alone on the same build. It is listed in
  ``signoff/pending`` as a fault of the command, and the routed proofs stand
  in. What inside the command decides between a whole run and a run alone
  was not found, and no smaller case than the two macros was built.
- ``make signoff`` was not run as one command. Its two parts,
  ``make signoff-macro`` and ``make csie16-signoff-macro``, ran on the same
  build, each with the release flag, and csie16's needed a separate
  ``--record`` run and a separate release run, since the command refuses
  both flags together.
- csie16's record run was partial (``--only``), and ran beside csie's second
  release run.
- The release bars leave out the extra benches, so the decode run's kill of
  mutant 91 is not counted there (15 of 20 control mutants, at least 14
  needed).
