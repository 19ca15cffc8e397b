Run 24: release 2.0 signed off
==============================

Run 23 left both macros' release runs failing the sign-off's register
comparison (``rtl``) in whole runs only. This run found what separates a
whole run from a run alone, changed the number of tool slots that the
command is given, and ran both release runs again on run 23's build (a
clean clone with an empty build folder, DEFs 61ff149f... and eb285060...).
Both end SIGNOFF PASS. No file that a flow reads changed: the commits since
run 23 change the sign-off's slot count, ``signoff/pending``, the proofs
under ``tests/`` and documents.

What a whole run does to the register comparison
------------------------------------------------

The check's folder keeps one sub-folder for each read of the design and the
command line of its last ABC call. In the passing runs alone (``--only
rtl``) the RTL is read once (``read_slang-written``) and ABC runs with a
conflict limit of 3,000. In both failing whole runs of run 23 (csie at
patience 8, csie16 at patience 3, ``-j 8``) the same first read ended, and
then nothing of the check ran for about 50 minutes (csie 11:12 to 12:02,
csie16 12:23 to 13:15) before a second read, ``read_slang-optimised``,
whose script runs ``synth -run coarse:fine`` and ``opt -full`` on the RTL,
and ABC with a limit of 100. That read merges equal registers of the RTL
(delay_ce, the quantizer's group), which is where the unpaired registers of
both failures come from. The wait was the same at patience 3 and 8.

Runs alone on run 23's csie build, each with its own out folder:

========================================  =======================  ===========
run                                       result                   time
========================================  =======================  ===========
``--only rtl -j 8``                       PASS 7 of 7, 136 points  1,396 s
                                          on random cycles
``--only rtl -j 8``, patience 1 (a        PASS 7 of 7, 249 points  1,336 s
scratch configuration, not committed)     on random cycles
========================================  =======================  ===========

So neither the slot count alone nor a short time-out leads to the merged
read: at patience 1 ABC's first full call (limit 3,000) was cut, and the
check still passed on the first read with more points on random cycles.
The memory peak of the check alone was 7.7 GB, and the kernel counted no
out-of-memory kill since the machine started (``/proc/vmstat``), so memory
is not it either.

A whole run of csie16 at ``-j 4`` (commit 7776c71) showed the rest: the
check wrote its first read's script 2 minutes into the run, and 9 minutes
later that read had still not started, while four other tools (two
Verilator builds, two OpenROAD sessions) held the four slots. The command
queues every check's tools for its ``-j`` slots ("cores to use"). The run
was stopped there. The reading of run 23 that follows is drawn from the
folders' times and this queue, not from the command's code, which was not
read: at ``-j 8`` the step after the first read (ABC on the compare points,
then simulation) most likely waited in that queue behind the other checks'
simulations, the mutant runs among them, and after about 50 minutes the
check went on with the merged read instead.

The change: the command gets a slot for every core of the machine,
``SIGNOFF_JOBS ?= 15`` in ``flow/flow.mk`` (commit 28dae1f), and
``signoff/pending`` is empty (commit 7776c71). The release runs below ran
in the clone of run 23 checked out at commit 5b1e34f, whose tree is that of
commit 28dae1f (only the commit message was reworded afterwards, to name
the proof code that the commit also carries).

Release runs
------------

``make csie16-signoff-macro SIGNOFF_FLAGS=--release`` and then ``make
signoff-macro SIGNOFF_FLAGS=--release``, one after the other, each the
sign-off command at ``-j 15`` followed by every own check (the hand-off
views were rebuilt first, as the target does, and compared by ``rebuilt``).
In csie16's run the comparison's first small ABC call waited about four
minutes for a slot (16:01 to 16:05), and its full call ran at 16:26, after
the mutant check had ended, 33 minutes after its first read; in csie's the
full call ran at 17:49, 30 minutes after its first read. Neither run read the RTL a second time.

::

    csie16:
    PASS  rtl          7 of 7 items passed, 3074 s
            note: not a full proof: 135 of 59711 compare points rest on 20000
            random cycles (u_csie.u_beam.product[10], ...)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS csie16: 30 passed; not applicable: frozen, antenna, levels, faults

    csie:
    PASS  rtl          7 of 7 items passed, 2798 s
            note: not a full proof: 136 of 52525 compare points rest on 20000
            random cycles (u_beam.product[10], ...)
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS csie: 30 passed; not applicable: frozen, antenna, levels, faults

==============================  =====================  =====================
figure                          csie                   csie16
==============================  =====================  =====================
verdict, ``--release``          PASS, 30 passed        PASS, 30 passed
setup slack, SS func            +4.9 ps                +10.0 ps (9.98)
hold slack, FF / SS             +2.6 ps / +18.8 ps     +3.5 ps / +20.9 ps
shift setup slack, SS           +698.7 ps              +658.5 ps
power, workload                 88.5 mW (66.8 SRAMs)   100.7 mW (75.1 SRAMs)
static drop, workload           1.53%                  1.11%
utilization                     68.1%                  68.5%
signal wire                     861,286 um             956,255 um
coverage, lines / branches      99.3% / 98.5%          99.2% / 98.4%
mutants, control mutants        29 of 30, 20 of 20     29 of 30, 15 of 20
clock skew                      25.3 ps                33.4 ps
router violations, DRC          0, 0                   0, 0
record                          18 of 18               19 of 19
whole run, ``-j 15``            about 2,850 s          about 3,080 s
==============================  =====================  =====================

Every figure equals run 23's (and release 1.2's for csie). csie16's mutant
check reads 15 of 20 control mutants at the release bars (at least 14),
which leave out the decode run; its survivors are 22, 91, 98, 100, 103 and
106, as in run 23.

Own checks
----------

All passed on both macros, each after its sign-off run, with run 23's
figures: scan shift 16 of 16 chains; four-state and reset pins; SLVT 3.3%
(csie) and 3.2% (csie16); stage balance 41.8 and 30.7 ps spread; register
fanout at most 16; layout rules 10 of 10; SRAM clocks 16 of 16 and 20 of
20 with 8 of 8 gating mutants; power windows, accumulate 168.48 and 219.27
mW, readback 44.24 and 53.63 mW; standard-cell leakage 0.0912 and 0.1031
mW at TT, 0.8213 and 0.9330 mW at SS; drop at the accumulate power 2.12% /
2.28% and 1.90% / 1.96% (VDD / VSS). The own checks took 34 minutes
(csie16) and 38 minutes (csie) after the command.

CI
--

``.ci/run`` (``make ci``) passed on a clean clone of commit cbeaff8 with
an empty HOME in 1,895 s, beside csie's own checks.

Proofs
------

The survivor proofs now hold csie's pilot proof as job ``pilot_state``
(one cone model and driver, one miter for the pilot and despreader cones),
and a new job, ``regs_range``, proves the quantizer proof's assumption on
the configuration (``tb/README.rst``). ``make -f
tests/survivor_proofs/proof.mk survivor-proofs survivor-proofs-selftest``:
7 proofs and 7 self-tests pass, 382 s beside csie16's release run.

Not met or not done
-------------------

- ``make signoff`` did not run as one command from a fresh clone in this
  run: the two release runs read run 23's clean-clone build, whose layouts
  the changed files do not reach. No ``--record`` run was made; the record
  check compared both runs with the rows of runs 18 and 23 and passed.
- Why the queued step gives way to the merged read, rather than waiting,
  is not known; the command's code was not read. With every core as a slot
  both runs passed once each. A run beside other heavy work may queue
  longer again.
- The csie16 items left open in run 23 (lane clock skew, constant-D clone
  copies, 10 ps setup margin) are unchanged.
