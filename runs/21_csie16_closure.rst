Run 21: csie16, closure of the first pass
==========================================

This run takes up the misses of run 20: the sign-off's register comparison
(``rtl``), the two paths that failed at global route, the stage balance on
the sign-off's parasitics and the clone stage's missing count check. All
layouts were built with ``make csie16-gds`` at 8 threads, from the same
synthesis unless a row says otherwise. The committed flow is that of trial
21d (commit ed3f62d).

Register comparison
-------------------

Run 20's ``rtl`` check read 724 of 17,588 registers as unmatched or
undecided on the routed layout. The same check (``--only rtl``, its own
out folder, a scratch configuration with ``def`` pointed at each stage) was
run on run 20's databases, each from a copy of the commit of run 20, with
2 cores:

===============================================  ===========  =========================================
netlist under check                              time         result
===============================================  ===========  =========================================
synthesized netlist (an unplaced DEF of it)      1,418 s      PASS, 7 of 7
floorplan (scan flops swapped in)                1,522 s      PASS, 7 of 7
first global placement (clones, chains, spares)  1,205 s      FAIL, 73 registers differ, 257 undecided
the same without the 832 spare cells             1,145 s      FAIL, the same 73 registers
the same with every clone merged into its        1,074 s      FAIL, the same 73 registers
original
merged, no spares, every SI back on its own QN   1,014 s      FAIL, the same 73 registers
routed layout (run 20)                           (run 20)     FAIL, 724 unmatched or undecided
===============================================  ===========  =========================================

The first failing stage is the first global placement. The 73 registers
(lane sums and products of lanes 7 and 9 to 14, ``u_pilot.x2``,
``u_beam.ring``, ``u_regs.cfg_n_sb[3]`` and ``u_regs.cfg_c_init[59]``) are
the same with the spare cells removed, the clones merged and the chains
undone, and in the last netlist the only cells that differ from the
floorplan are 19 inverters and buffers that the clone stage took apart and
39 inverters that it added, all on the outputs of the cloned sequencer
registers. The sign-off's ``equiv`` check of that netlist against the
floorplan's netlist fails on the same 73 registers in 217 s, and its
``abc.cases`` holds counterexamples, so the sign-off reads a real
difference in that database.

The clone stage alone does not produce it. Run on the floorplan's database
with only the broadcast register's pattern, with only the sequencer's, and
after a global placement with the flow's whole set of patterns (that of
trial 21d), the sign-off's ``equiv`` check against the floorplan's netlist
passes each time (6 of 6, 148 to 157 s). What else differed in run 20's
first global placement was not found in this run. Its scripts are those
of commit a28a969, and it is no longer built: every later layout comes from
the flow of commit ed3f62d, whose routed layout is checked by the sign-off
(run 22).

The routed proof (``make equiv-final``) already checks each clone against
its original before it merges them: the clone's flop function, and its D,
clock and scan-enable sources through buffers and inverters of the same
parity, which gives the same next state, and the reset that the D logic
carries (no flop here has a reset pin). Its self-test moves one clone's D
input onto another register's D net and sees the check stop (``make
equiv-final-clones-selftest``, in CI for both macros). The clones' power-up
values before their first load are not covered.

Layout trials
-------------

The RTL change of commit 270f4bc (one set of registered state flags for each
subband SRAM, from the next state) came first, with these trials on top:

=====  =====================================================================
trial  change
=====  =====================================================================
lg     the lane stage gates moved onto their lanes' own clock branches
21a    memory clock gates fed from a level above where far from every leaf;
       the D nets of cloned registers held as one net
21b    as 21a, the D nets free again
21c    as 21b, with the lanes' operand selects cloned
21d    as 21c, with 15 ps of setup margin in the repairs after the tree and
       at global route (the committed flow)
=====  =====================================================================

=====  ========  ======  ========  ========  =========  ======  ========  ========
trial  tree SS   GR SS   GR SS     overflow  routed SS  ECO SS  final SS  final FF
       repaired  before  repaired                                         hold
=====  ========  ======  ========  ========  =========  ======  ========  ========
20     +2.8      -45.6   -45.2     435       -1.9       +1.9    +2.5      +4.3
lg     +8.0      -19.5   +10.0     2,274     not run
21a    +10.8     -10.6   +10.3     563       +14.7      +14.7   +9.9      +4.2
21b    +0.9      -38.9   -38.8     2,441     +9.6       +8.9    +9.2      +5.7
21c    +6.4      -17.3   +9.9      656       +0.4       -0.3    -0.3      +4.1
21d    +3.0      -11.5   +24.9     747       +31.2      +31.0   +9.9      +4.8
=====  ========  ======  ========  ========  =========  ======  ========  ========

Slacks are in ps. Overflow is in tracks at the end of global routing. The final figures are
after leakage recovery, which spends setup slack down to its 10 ps margin.

- Subband SRAMs. With the decoded state, the first attempt found the four
  subband SRAM gates 75 to 175 um from the nearest free leaf of the tree
  (the stage stopped once every leaf net fed a gate; gates now share them
  then). With one set of flags beside each SRAM, their leaves lie 7.6 to
  44.6 um away, and no path to a subband SRAM is among the worst at global
  route in 21a to 21d. In run 20 the select path carried two hold buffers;
  the hold buffers on an SRAM's inputs now sit on each data bit after its
  AND-OR, not on a select net.
- Lane selects. Run 20's lane 3 path from ``second_low_q[0]`` to
  ``second_q[14]`` had 54 ps between launch and capture clock at SS. On
  the routed layout the launch register hangs nine levels down a free
  branch and the capture register below the lane's stage-1 gate, and the
  two branches part at the second level of the tree, so about 200 ps of
  each clock path is not shared and the 5% derates add about 20 ps of
  skew. The gated branches reach their registers 5 to 15 ps before the
  same lane's free registers. Trial lg moved each stage gate onto a net of
  its lane's free branch (a scratch script, not committed). Only 14 of 64
  gates found a net within 30 um and 6 ps of their lane's mean arrival, 12
  of them the net they already hung on, so the step moved 2 gates. Its
  global route came out with four times the overflow of 21a and 9 ps worse
  before repair, more than 2 gates explain, and the spread of 21a to 21c
  below shows how far such figures move between builds. The step does not
  reach the cause, so the tree stage was left as it is and the skew stays
  open. The selects'
  data path, 60 to 90 loads behind two buffer levels of about 180 ps, is
  shortened instead by cloning the selects (21c on); in 21b the lane 7
  select read -38.8 ps at global route and +63.2 ps routed.
- Trials 21a to 21c came out of detailed routing between +0.4 and +14.7 ps,
  with no link to their repaired slack at global route. 21a held the D
  nets of cloned registers as one net, which left 47 slew violations on
  the D nets of the SRAM flags' clones. 21d keeps 15 ps of setup margin in
  the two repairs, for 247 um2 (1%) more cell area than 21b.

Counts and checks
-----------------

The clone stage of 21d matched 913 registers, cloned 832 and added 1,320
copies; its count check passed. On csie's layout the check passed on 705
registers (786 copies), and its self-test, which merges one clone back,
stopped as it must (``make check``). csie's rebuilt DEF equals release
1.2's (sha256 61ff149f...).

The stage balance on run 20's sign-off parasitics (``make
csie16-stage-balance`` on ``build/csie16/signoff/csie16``) passed with a
spread of 26.7 ps over the 16 lanes, from 12.8 ps (stage 5) to 39.5 ps
(stage 3); the layout's own SPEF had read 10.9 ps.

Not done in this run: the cause of the difference in run 20's first
global placement (above).
