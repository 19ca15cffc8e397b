Porphyry-CSIE design review
===========================

The architecture plan was reviewed before the RTL by readings that had only
the requirements and the plan, each working concrete cases through the
design. The table keeps every finding, the change that followed and the test
or run that covers it. DR-14 came from the first detailed route and changes
the floorplan of DR-9. DR-15 to DR-17 came from a second reading of the plan
after the layout was routed. DR-15 replaces the fix of DR-6, and DR-17 was
already met by the floorplan of DR-14. DR-18 and DR-19 are findings after
release 1.0: DR-18 is fixed in release 1.1 by a metal-only ECO on the
released layout. DR-20 to DR-23 are findings on the plan of release 1.2, the
gating of the SRAM clocks and the recovery of leakage, fixed in its new
layout (run 17, whose tree was changed in run 18 for DR-23). DR-24 to DR-30
are findings on the plan of csie16, the 16-lane macro built from the same
RTL, and DR-31 and DR-32 findings on its first full pass (run 20). For these rows the last column names the run of csie16 that covers
the finding and what it checks, not an outcome. Test names are runs of the testbench (``+test=NAME``)
or checks of the model (``model/check_model.py``) and of the flow.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - LANES that does not divide 528 (15 lanes need 36 slots for 35.2
       entries, 589,680 lane cycles against the 584,000 goal)
     - serious
     - LANES is 8, 11, 12 or 16, with a row-pair table at 16 and 8 and a
       general table at 11 and 12
     - model check of the lane tables for every legal LANES; workload run
       (occasion_cycles x lanes)
   * - DR-2
     - partial first or last subband averaged by the full subband size
     - serious
     - every subband sum is scaled by the reciprocal of its own PRB count
     - workload run (273 PRBs at size 16), partial32, partialfirst
   * - DR-3
     - Gold sequence warm-up of 1,600 cycles inside the occasion
     - serious
     - generators are positioned while idle by a fixed jump and multi-step
       advance, and elem_ready waits for them
     - workload run (occasion_cycles); pilot run (C_INIT written, streaming
       from the next cycle)
   * - DR-4
     - a registered rpt_ready moves a report word twice
     - serious
     - rpt_ready drives the load enable of the report register directly
     - workload run (sink always ready); stalls run (random back-pressure)
   * - DR-5
     - the clk/AXI toggle pair split across the two resets repeats or loses
       an access
     - serious
     - both halves are cleared by either reset, a pending clk access is
       answered SLVERR
     - resets run (each reset in each cycle of an access, access right after
       each reset)
   * - DR-6
     - handshake outputs stay asserted into reset
     - serious
     - synchronizers with asynchronous clear, handshake outputs ANDed with the
       synchronized reset
     - resets run (reset at every phase of a transfer, checked by assertions)
   * - DR-7
     - resetting every register would cost about 17,000 cells
     - serious
     - only control state resets
     - first synthesis, cell count by unit (runs/)
   * - DR-8
     - the accumulate loop has no margin for a first-vector select
     - serious
     - lanes zero their words while the first PRB arrives, upper bits chosen
       from precomputed increment and decrement, SLVT adders
     - placed timing of the loop (runs/); every covariance check from the
       first PRB on
   * - DR-9
     - SB2 and SB3 faced the die edge, and no strap crossed the rotated
       SRAMs' supply stripes
     - serious
     - SB2 and SB3 at R270, macro grid on M6 with M4 to M6 vias
     - floorplan check (orientation and pin-edge facing); grid and IR checks
       of the sign-off run
   * - DR-10
     - trees balanced at SS drift apart at FF and miss hold on crossings
     - minor
     - balance checked at SS and FF, crossing bits padded for hold
     - hold at FF of the sign-off run on clk/axi_clk paths
   * - DR-11
     - M larger than N_SB accepted
     - minor
     - M is 1 to min(4, N_SB), larger is out of range
     - config run (case badm)
   * - DR-12
     - the next occasion could overwrite coefficients still being quantized
     - minor
     - the next occasion starts after the last report word
     - b2b run (back-to-back with report back-pressure)
   * - DR-13
     - occasion_cycles ends at the last accepted beat, before the drain
     - minor
     - the definition says so, and the same run reads back the whole
       covariance
     - workload run (528 entries read back)
   * - DR-14
     - the subband SRAMs turned R90 and R270 (DR-9) leave their M4 pins on a
       north or south edge, where M4 runs along the edge and the macro's M4
       obstruction covers its whole area, so a pin can only be left by a
       wrong-way jog or a via whose enclosure enters the obstruction; the
       first detailed route left about 2,560 router markers at those pins
     - serious
     - the subband SRAMs stand unturned in two columns on each side, mirrored
       on the west, so that the pin edge still faces the centre; the macro
       grid over them uses M5 straps as over the lane SRAMs
     - detailed route of the layout flow (router markers at the SRAM pins);
       floorplan check (orientation and pin-edge facing)
   * - DR-15
     - the asynchronous clear of DR-6 drops the synchronized reset between
       clock edges, so a covariance read pending across the domains can look
       complete and return stale data with OKAY, and elem_ready, rpt_valid
       and the AXI outputs can fall mid-cycle into a neighbour that is not in
       reset; static timing does not see a path from a pin edge through the
       clear
     - serious
     - each synchronizer is two plain flops, so the reset asserts on the
       second edge of its clock after the pin falls and releases on the
       second after it rises; only that output clears state and gates the
       handshake outputs, and the minimum reset lengths include it
     - reset pin check of the netlists (no reset pin reaches an asynchronous
       set or clear); every testbench run (each handshake output changes only
       at its own clock edge); reset_core, reset_axi and reset_sweep runs
   * - DR-16
     - a beat accepted between two configuration writes (C_INIT and
       PRB_START) starts an occasion whose generators and shadow hold
       different settings, and the report looks normal
     - serious
     - a write of CTRL.arm in idle copies the whole configuration for one
       occasion, the generators are positioned from that copy, and elem_ready
       rises only after both; later writes wait for the next arm
     - partial run (beat offered after a C_INIT write, PRB_START written after
       the first beat), stress and errors runs (arms outside idle, while
       armed and of an out-of-range configuration)
   * - DR-17
     - SRAMs turned by 90 degrees put their fins and gates across the die's
       fixed direction, which a FinFET process can't make, and abstracts
       without transistors pass placement, DRC and LVS
     - serious
     - no change: since DR-14 every SRAM stands at R0, MY, MX or R180
       (subband SRAMs MY on the west and R0 on the east, pin edge to the
       centre)
     - floorplan check (allowed orientations, with a mutant that turns one
       SRAM); run 13 layout
   * - DR-18
     - a covariance read accepted in idle is answered SLVERR with data 0
       when the next occasion's first beat is accepted 3 to about 18 clk
       edges after its address handshake, although the sequencer's zero pass
       waits for the read and the old entry is fetched (release 1.0)
     - serious
     - the fetched entry is always answered OKAY; only a read that meets
       accumulate or beam when it reaches the core, four clk edges after
       the handshake, is refused, so the boundary is a first beat on edge
       A + 2; the interface document states it. Release 1.1, a metal-only
       ECO on the layout of release 1.0
     - b2b run (first beat swept from 24 to -2 clk edges after the
       handshake, failing at d = 18 on the RTL of release 1.0); the
       covariance check of every run; signoff frozen and equiv on the ECO
       layout
   * - DR-19
     - the register map gave STATUS a reset value of 0, but it reads
       00000C00 (LANES in [15:8]); an arm written as the last report word
       is accepted is taken or not by one clk edge, with no stated outcome
     - minor
     - the reset value corrected; the outcome stated in the interface
       document's access rules (taken if the last report word is accepted
       on or before the write's handshake edge, STATUS.armed shows it)
     - axi run (STATUS after reset, with the LANES field that the
       testbench reads back); the arm outcome is read from the RTL and is
       not tested on its own
   * - DR-20
     - a gate on each of a register file's two clock pins breaks the common
       clock of the accumulate loop from rdata_out to wdata_in, whose 5%
       derates would no longer cancel (about 17 ps at SS)
     - serious
     - one gate for both clock pins of a register file, enabled by
       ren | wen (``csie_acc_ram``)
     - run 17: setup of the loop at SS in every lane after the tree
       (``sram-clock-timing``: rclk and wclk of each register file within
       0.6 ps); signoff slack
   * - DR-21
     - the tree stage hangs each SRAM on a copy of the nearest register
       leaf buffer; below a gate there is no register leaf, and a leaf copy
       followed by an ICGx1 adds about 74 ps at FF with a clock slew over
       the limit, against +3.43 ps of FF hold at wdata_in
     - serious
     - the gate takes the leaf copy's place: fed from the input net of a
       leaf near its SRAM (of the nearest and the four earliest within
       20 um of it, the one that gives the earliest gate output; no net
       feeds two gates), beside its SRAM, ICGx8DC in SLVT; hold at FF
       padded on the product branch into the add, and no repair buffer in
       the loop (``flow/cts.tcl``, ``flow/stage_setup.tcl``)
     - run 17, and run 18 for the layout of the release: hold at FF and
       clock slew at the SRAM pins after the tree and at sign-off; the
       loop hold-buffer count in each stage summary
   * - DR-22
     - the workload average hides the accumulate power: every lane reads
       and writes every accumulate cycle, so gating saves only the subband
       SRAMs' share there (about 13 mW)
     - serious
     - own power over an accumulate and an idle window beside the sign-off
       figure; the chip's budget is taken from the accumulate figure, with
       the static drop computed at that power too
     - run 18: the power table by window (``power-windows``) and the
       drop at the accumulate power (``ir-drop-accumulate``: 2.12% VDD,
       2.28% VSS); run 17 had left the drop at the accumulate power
       uncomputed
   * - DR-23
     - a new tree with new gates moves the insertion that the chip balances
       to, which an unchanged abstract and pin file do not show
     - serious
     - mean insertion held within 10 ps of release 1.1's at SS and FF;
       the new timing models read against release 1.1's
     - run 18: the models' clock tree paths and port figures, release 1.1
       against 1.2 (``scripts/compare_views.py``, ``scripts/read_views.tcl``),
       and the sign-off's mean clock arrivals; run 17's layout missed by
       16.9 ps at SS (its latest clk sinks, a register file's clock pins,
       were fed from a late leaf net through an LVT gate), run 18 holds every
       clock tree path within 10 ps
   * - DR-24
     - single lane strips leave csie16's accumulate fences without rows.
       The tap step drops row pieces shorter than 14 um beside a macro.
       16 strips in a lane field of about 179 um are 22.4 um wide, and the
       row piece between two register-file keep-outs is 22.4 - 8.36 - 4.32
       = 9.7 um, so the 8.1 um fence has no rows and global placement
       fails. Strips of 26.7 um would need a die of about 284 x 178 um and
       give up the 62% starting utilization
     - serious
     - register files in back-to-back pairs, lane 2k with its pins west and
       lane 2k+1 mirrored with its pins east, one keep-out of 21.0 um a
       pair, which leaves about 23.8 um between pairs for the two fences
       that face each other there
     - run 19: csie16's first global placement, checked for every fence
       holding its cells
   * - DR-25
     - spare flops break full scan. A spare flop placed after the chains
       are stitched is a scan flop on no chain, or a flop without scan
     - serious
     - spare gates and tie cells only, no spare flops
     - run 20: ``layout-rules`` and ``scan-shift`` on csie16's routed
       netlist
   * - DR-26
     - the leakage-recovery stage stopped on the one layout that had spare
       cells. A swap on a side-input driver slows the output slew of a path
       cell, and the revert search does not look there. A fix in the shared
       stage could change csie's swaps and break the rebuild of release 1.2
     - serious
     - the side-input fix is behind a setting that csie leaves off, and CI
       compares csie's rebuilt DEF with the digest of release 1.2
     - run 20: csie16's leakage stage with spare cells, and the digest check
       on csie's rebuilt DEF
   * - DR-27
     - the wrapper top moves every instance name under ``u_csie.``, so the
       fence patterns match nothing and the clone stage finds no broadcast
       register, and the flow fixes the top, the strip count and the
       equivalence top to csie
     - serious
     - names, top, lanes and strips (pairs) come from each macro's
       settings, and a stage stops when its fence count differs from the
       lane count
     - run 19: fence and clone counts of csie16's first placement
   * - DR-28
     - a covariance read near the next first beat at 16 lanes. The boundary
       does not move with the lane count (clk edge A + 2 in both macros),
       and only the answer latency grows, from 14 to 18 clk cycles. The
       b2b sweep of the first beat from 24 to -2 edges after the handshake
       still spans the reads in flight at 16 lanes, with about 2 clk to
       spare
     - minor
     - the interface document gives the boundary and the latency for both
       macros
     - run 19: the b2b run on csie16; the interface document's table of
       values by macro
   * - DR-29
     - release 1.2's relative targets (accumulate power at least 12 mW
       below release 1.1, the idle and leakage cuts, insertion within
       10 ps of release 1.1) do not fit csie16
     - minor
     - csie16 is held to the specification's targets. Its workload,
       accumulate and idle power, leakage and insertion are measured and
       given to the chip, and the SRAM clock-pin rule applies as in csie
     - run 20: csie16's ``power-windows``, ``leakage`` and ``sram-clocks``
       figures
   * - DR-30
     - the accumulate power estimate of csie16 left out the lane registers
       and their clock. With them it is about 214 mW, and the drop on
       csie's grid would be about 2.9% on VSS
     - minor
     - the grid is strengthened for the accumulate power, with a drop of
       at most 2.5% on each rail
     - run 20: the drop at the accumulate power (``ir-drop-accumulate``) on
       csie16's routed layout
   * - DR-31
     - the routed proof merges every placement clone into its original
       before it proves, so a clone whose data input, reset or enable
       differs from its original's would leave the proof, and only its
       loads would be checked. In run 20 the sign-off's register comparison
       found 724 lane registers that differ behind the clones, while that
       proof ended EQUIVALENT
     - serious
     - before merging, the proof checks each clone's flop function and its
       D, clock and scan-enable sources against its original's (the reset
       is part of the D logic, since no flop has a reset pin); the
       sign-off's miss is bisected by stage
     - run 21: the clone check's self-test with one clone's D input moved
       (``equiv-final-clones-selftest``), and the bisection of the
       register comparison by stage; run 22: the register comparison on
       csie16's closure layout; run 23: the same comparison passes on the
       released layout alone; run 24: it passes in both release runs
   * - DR-32
     - the occasion state selects the write data of all four subband SRAMs,
       which stand in the corners about 110 um from the sequencer, in one
       cycle. At global route this path missed by 45.2 ps, with hold
       buffers on the same nets, and only the ECO stage recovered it
     - serious
     - a set of registered state flags beside each subband SRAM, loaded
       from the next state (csie16 only, csie's netlist unchanged); hold
       repair then lands on each data bit after the select
     - run 21: global route timing of csie16, with no path to a subband SRAM
       among the worst
