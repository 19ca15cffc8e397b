Porphyry-CSIE integration
=========================

``csie`` is delivered as one flat hard macro in the ASAP7 PDK, 239.868 x
149.850 um. The chip carries two instances, one for each carrier group, each
with its receiver partition abutting its north edge. The chip provides two
related clocks, two resets, the element and report streams on the north edge,
the AXI4-Lite bus, the interrupt and the scan ports on the south edge, and the
supply at the M9 straps. The function and the register map are in the
specification (Porphyry-CSIE specification) and the interface document
(Porphyry-CSIE interface). ``csie16``, the same design at 16 lanes, is a
second macro with the same ports, and the section csie16 gives where it
differs.

Clocks
------

========  =========  ==========  ==================================================
clock     period     mode        source
========  =========  ==========  ==================================================
clk       740.7 ps   func        chip clock
axi_clk   1481.4 ps  func        clk divided by two outside the block, every rising
                                 edge on a rising edge of clk
clk       10 ns      shift       scan clock
axi_clk   10 ns      shift       scan clock
========  =========  ==========  ==================================================

Paths between clk and axi_clk are timed as synchronous single-cycle paths,
and the block has no synchronizer on them. The configuration registers are
read directly by the clk domain, and status and covariance reads return
through a toggle pair that is also timed single-cycle. The block's
constraints create both clocks at their pins with no source latency and with
the first rising edge of each at time 0, so the block was timed with the
rising edges of clk and axi_clk coincident at the two pins, 0 ps apart. The
chip must therefore deliver both clocks from one source with their rising
edges aligned at the block pins. The only allowance for skew and jitter is
the clock uncertainty of the constraints, 22 ps for setup and 8 ps for hold
on both clocks.

Each clock has its own tree inside the block. The port budgets (Port timing)
count from the mean clock arrival at the block's registers, not from the
clock pins, so the chip's tree must clock the neighbouring registers at the
time the block's tree clocks its own. The timing models give the insertion
of each tree as its clock tree path, against the transition at the pin. For
a rising edge at 0 ps input transition the models give:

===========================  ========  =================  =================
release (run)                clock     SS                 FF
===========================  ========  =================  =================
1.0 (run 14), 1.1 (run 16)   clk       226.5 to 281.3 ps  144.4 to 178.8 ps
1.0 (run 14), 1.1 (run 16)   axi_clk   240.3 to 253.8 ps  149.6 to 157.6 ps
1.2, 2.0 (run 18)            clk       227.8 to 279.8 ps  144.0 to 174.4 ps
1.2, 2.0 (run 18)            axi_clk   233.1 to 247.7 ps  146.4 to 156.3 ps
2.1 (run 25)                 clk       242.8 to 290.6 ps  152.6 to 182.0 ps
2.1 (run 25)                 axi_clk   257.6 to 271.7 ps  160.4 to 168.8 ps
===========================  ========  =================  =================

Resets
------

Each reset is asynchronous and active low at its pin. Inside the block it
passes through a two-stage synchronizer of plain flops in its own clock
domain, so the internal reset is asserted on the second rising edge of that
clock after the pin falls and released on the second rising edge after the
pin rises. Control state then resets synchronously, and datapath registers
and SRAMs have no reset.

==========  ===========================  ==========================================
pin         minimum assertion            handshake outputs held low
==========  ===========================  ==========================================
rst_n       16 clk cycles, clocks        elem_ready, rpt_valid
            running
axi_rst_n   8 axi_clk cycles, clocks     s_axi_awready, s_axi_wready, s_axi_bvalid,
            running                      s_axi_arready, s_axi_rvalid, irq
==========  ===========================  ==========================================

A chip reset holds both pins low with both clocks running for at least the
lengths above and then releases them, in either order. The first AXI
transfer after axi_rst_n completes on the fourth rising edge of axi_clk
after the release or later. After rst_n the block is idle and not armed, so
element beats are accepted only after a CTRL write with enable and arm set.
An access on either interface may start in the first cycle after its reset
ends, and the effect of each reset alone is given in the specification
(Clocks and resets).

The handshake outputs are ANDed with the synchronized reset, so they fall on
a clock edge and meet the neighbours' setup and hold like any other output.
The only load of each reset pin is the D input of its synchronizer's first
flop. The wire from the pin is bounded by one period of its clock in the
constraints, and hold from the pin is not timed because the pin is
asynchronous to both clocks.

Placement
---------

Each instance is placed at R0 (DEF N), and the receiver partition of its
carrier group abuts its north edge with no gap. The receiver partition's
south-edge pins meet the block's north pins on the same layer and at the same
x, in the order given under Pins. The other orientations are not used.

==================  ==============  ==========================================
orientation         stream pins     stream order
==================  ==============  ==========================================
R0 (N)              north edge      west to east as listed under Pins
MY (FN)             north edge      reversed, rpt_ready at the west end
MX (FS), R180 (S)   south edge      away from the receiver partition
R90, R270, MXR90,   east or west    turned, not usable
MYR90               edge
==================  ==============  ==========================================

MY would suit only a receiver partition that is mirrored as well, and it
cannot keep both pin layers on the kit's tracks. The M5 pins lie on the M5
tracks (offset 0.012 um, pitch 0.048 um) and the M7 pins on the M7 tracks
(offset 0.016 um, pitch 0.064 um) counted from the block's origin. Mirrored,
one of the two layers falls off its tracks at every x. The abstract therefore
declares no symmetry.

At R0 every pin stays on the chip's tracks when the chip lays the kit's
tracks from its own origin and the block's origin lies on a multiple of
0.192 um in x, the least common multiple of the two pitches.

A placement halo of 2.16 um (eight rows) keeps the chip's standard cells off
the west, east and south edges. It equals the block's own margin between its
die edge and its rows, and it leaves the chip's router room at the 154 south
pins. The north edge has no halo because the receiver partition abuts it.

Pins
----

Signal pins lie on the north and south edges only, alternating between M5
and M7 and spread evenly along the edge with 3.0 um left free at each end.
The east and west edges have no signal pins. Bus bits are placed from bit 0
upwards, and the lists below run from west to east. The pin file
(csie_pins.csv) gives every pin with its direction, edge, layer, centre and
size, the north pins first in this order.

=====  ==================================================================  ====
edge   ports, west to east                                                 bits
=====  ==================================================================  ====
north  elem_data, elem_valid, elem_last, elem_ready, rpt_data, rpt_valid,  198
       rpt_last, rpt_ready
south  s_axi_awaddr, s_axi_awprot, s_axi_awvalid, s_axi_awready,           154
       s_axi_wdata, s_axi_wstrb, s_axi_wvalid, s_axi_wready, s_axi_bresp,
       s_axi_bvalid, s_axi_bready, s_axi_araddr, s_axi_arprot,
       s_axi_arvalid, s_axi_arready, s_axi_rdata, s_axi_rresp,
       s_axi_rvalid, s_axi_rready, irq, clk, axi_clk, rst_n, axi_rst_n,
       scan_en, scan_in, scan_out
=====  ==================================================================  ====

Signals are routed on M2 to M7 inside the block. M8 and M9 carry only the
supply grid. The abstract obstructs M1 to M7 over the whole outline except a
window at each signal pin, so no chip wire may cross the block below M8. The
window reaches two track pitches beyond the pin on each inner side (0.096 um
on M5, 0.128 um on M7), because the kit's spacing to wide metal on both
layers is 0.072 um. Each pin is reached straight from outside its edge on its
own layer. Above M7 the abstract obstructs the M8 straps and gives the M9
straps as the VDD and VSS pins.

Port timing
-----------

The budgets below are the external delays that the block's constraints place
on each port group, relative to the clock of that group. The block uses the
rest of the period. Inputs are driven by BUFx2_ASAP7_75t_R and outputs see
3 fF in every mode.

=====================================  =======  ========  ===================
ports                                  clock    mode      external delay
=====================================  =======  ========  ===================
elem_*, rpt_*                          clk      func      300 ps in and out
s_axi_*, irq                           axi_clk  func      740 ps in and out
scan_in[0], scan_out[0]                axi_clk  func      300 ps in and out
scan_in[15:1], scan_out[15:1]          clk      func      300 ps in and out
scan_in, scan_out                      own      shift     4 ns in and out
elem_*, rpt_*, s_axi_*, irq            own      shift     as in func
rst_n                                  none     both      740.7 ps to the
                                                          synchronizer
axi_rst_n                              none     both      1481.4 ps to the
                                                          synchronizer
=====================================  =======  ========  ===================

The minimum external delay is 0 for every port, so hold is checked with no
help from the chip's wiring.

Scan
----

Scan shift runs at 100 MHz in shift mode, with both clocks at 10 ns and
scan_en at 1. In operation scan_en must be 0. The block has 16 chains, each
from scan_in[n] to scan_out[n]. Chain 0 holds the axi_clk registers and is
shifted by axi_clk, and chains 1 to 15 share the clk registers evenly, so no
chain mixes clocks. Every register except the four synchronizer flops is a
scan flop with an inverting output, so each chain inverts the data once per
flop. Every clock gate is held open while scan_en is 1. The chain lengths are
given by the sign-off record.

Supply
------

The block has one supply pair, VDD and VSS, with no power switch and no
second domain. The supply pins are the M9 straps themselves, and the chip
grid connects to them there.

=====  ==========  ======  =======  =======  =======
layer  direction   width   spacing  pitch    offset
=====  ==========  ======  =======  =======  =======
M9     vertical    1.6 um  1.0 um   21.6 um  4.0 um
M8     horizontal  1.6 um  1.0 um   21.6 um  4.0 um
=====  ==========  ======  =======  =======  =======

In the views of run 14 the 11 VSS straps are centred 6.16 um + k x 21.6 um
and the 11 VDD straps 8.76 um + k x 21.6 um from the west edge (k = 0 to 10).
Each runs from y = 2.151 um to 147.699 um.

The block's share of the static IR drop is 2.5 % of the supply, which is
the limit in the block's sign-off. The chip grid must keep its own drop to
the straps within the rest of the chip's budget. The IR-drop analysis
assumes the SRAM powers below, for the delivered configuration with 12
lanes.

=================  =====  ==============
macro              count  assumed power
=================  =====  ==============
fakeregfile_64x64  12     1.5 mW each
fakeram_256x128    4      4.0 mW each
=================  =====  ==============

In the sign-off of run 14 the workload drew 160.8 mW at TT, of which
138.3 mW are the SRAMs: the figures above plus each SRAM model's own
Liberty power, which the sign-off power figure counts as well. The static
drop at that power, fed at the M9 straps, was 2.13 % on VDD and 2.29 % on
VSS, both worst at lane SRAMs (g_lane[9] and g_lane[3]).

Hand-off views
--------------

``make handoff`` writes the views below into ``build/handoff`` from the
routed database, its extracted parasitics and the constraints. The abstract, both
timing models and the pin file are also committed in ``views/``, each
opening with a line that names its generator. The sign-off configuration
lists them as rebuilt views, so the committed copies must equal the built
ones. Two runs of ``make handoff`` on the layout of run 14 gave byte-identical
files, in about 22 s each. The views are written from the routed layout in
``build/pnr``; release 1.1's came from its ECO layout (``build/eco``).

==============  ===================================================  ==================
file            contents                                             make target
==============  ===================================================  ==================
csie.gds        the full layout with the kit's cell layouts merged.  ``gds``, copied
                The SRAM abstracts have no layout of their own, so   by ``handoff``
                the chip's SRAM layouts must be merged in.
csie.lef        abstract with pins and obstructions                  ``handoff``,
                                                                     in ``views/``
csie_ss.lib     timing model at SS (0.63 V, 100 C)                   ``handoff``,
                                                                     in ``views/``
csie_ff.lib     timing model at FF (0.77 V, 0 C)                     ``handoff``,
                                                                     in ``views/``
csie.v          flat Verilog netlist after scan stitching and        ``handoff``
                routing, without fillers and taps
csie.spef       parasitics extracted from the routed layout, for     ``gds``,       
                SS and FF alike                                      copied by ``handoff``
csie_func.sdc,  each mode's constraints with every value resolved,   ``handoff``
csie_shift.sdc  port delays against the register nearest the mean
                clock arrival at SS and FF
csie_pins.csv   every pin with direction, edge, layer, centre and    ``handoff``,
                size                                                 in ``views/``
==============  ===================================================  ==================

The kit has one set of extraction rules with a single RC corner, so no
fast-corner SPEF can be extracted, and csie.spef serves both corners.

Each timing model is written in a session of its own, from the func
constraints without the driving cell on the inputs, so that no boundary
buffer is counted into the arcs. The models carry the block's derates (5 %
early and late, 10 % on the SRAMs) but not its clock uncertainty, which the
chip applies with its own. The sources of both modes' constraints are
constraints/func.sdc and constraints/shift.sdc. The cell and macro counts,
the timing slack at each corner and the IR drop of the delivered layout are
given by the sign-off record.

Reading of the views
--------------------

The views are read as a chip would take them by ``make read-views`` (csie)
and ``make csie16-read-views`` (csie16). The target runs
``scripts/read_views.tcl`` on the committed views of the macro, one corner a
session, at SS and at FF, each in OpenSTA and in OpenROAD. With
VIEWS_ROUTE=1 the OpenROAD session at SS also runs the routing trial
described below. The views of run 14 (release 1.0) were read by hand
with the same script, in the same sessions.

The script reads the pin file and the timing model of the corner and times a
top of one instance of the macro with the port budgets, the constraints'
clock uncertainty, BUFx2_ASAP7_75t_R on every input and 3 fF on every
output. The clocks are ideal at the top, so the model's clock insertion
counts as balanced against the chip's registers, which is the reference of
the port budgets. OpenROAD also reads the abstract and links the top to it.
Both tools gave the same figures. The target fails when a view is missing,
when a figure cannot be read, when the north pins are out of the receiver
partition's order, when the abstract, the pin file and the model do not have
the same pins, and, in the routing trial, on an unrouted net or a router
violation. It was seen to fail on a missing FF model, on a model whose
clock tree path was renamed and on a pin file with two north pins swapped.

Each model has 352 pins and 678 timing arcs: 213 setup and 211 hold checks,
246 clock-to-output arcs (an early and a late one for each of 123 outputs),
and for each clock a minimum period, a minimum pulse width and the two
clock tree paths. The inputs without a check are scan_en, which the func
constraints hold at 0, and the inputs that the block never reads
(s_axi_awaddr[1:0], s_axi_araddr[1:0], s_axi_awprot, s_axi_arprot and
s_axi_wdata[31]). s_axi_bresp[0] and s_axi_rresp[0] are constant and have no
arc. rst_n and axi_rst_n have a setup check only, which is the one-period
bound on their wire. The clock pins load 2.64 fF (clk) and 3.18 fF (axi_clk)
at SS, and 3.10 fF and 3.63 fF at FF.

The worst port of each group is given below, with the slack against the
budget (setup and output delay) or against 0 ps outside (hold and minimum
output delay). Setup and hold are counted before the clock edge, output
delays after it. The stream groups include scan_in[15:1] and scan_out[15:1].

=========================  ======  =====================================  =====================================
ports                      budget  SS                                     FF
=========================  ======  =====================================  =====================================
stream inputs, setup       300 ps  351.6 ps (elem_valid), +85.0 ps        210.4 ps (elem_valid), +228.3 ps
stream inputs, hold        0 ps    -82.7 ps (scan_in[3]), +95.8 ps        -40.3 ps (elem_data[4]), +43.0 ps
stream outputs, delay      300 ps  269.5 ps (elem_ready), +149.2 ps       131.8 ps (elem_ready), +286.9 ps
stream outputs, min delay  0 ps    128.4 ps (rpt_data[34]), +120.4 ps     69.6 ps (rpt_data[34]), +61.6 ps
AXI inputs, setup          740 ps  402.8 ps (s_axi_awvalid), +332.6 ps    212.6 ps (s_axi_awvalid), +526.2 ps
AXI inputs, hold           0 ps    -67.7 ps (s_axi_araddr[11]), +69.7 ps  -22.7 ps (s_axi_araddr[11]), +23.8 ps
AXI outputs, delay         740 ps  309.1 ps (s_axi_awready), +410.3 ps    155.4 ps (s_axi_awready), +564.0 ps
AXI outputs, min delay     0 ps    107.7 ps (s_axi_rdata[28]), +99.7 ps   54.8 ps (s_axi_rdata[28]), +46.8 ps
scan_in[0], setup          300 ps  164.6 ps, +1013.8 ps                   92.7 ps, +1087.2 ps
scan_in[0], hold           0 ps    -76.2 ps, +78.4 ps                     -28.4 ps, +29.5 ps
scan_out[0], delay         300 ps  288.4 ps, +871.0 ps                    135.5 ps, +1023.9 ps
scan_out[0], min delay     0 ps    277.9 ps, +269.9 ps                    134.2 ps, +126.2 ps
=========================  ======  =====================================  =====================================

Every port meets its budget at both corners. The FF model carries the fast
delays: its worst stream output delay (131.8 ps) is about half that of the SS
model (269.5 ps).

The abstract read back as 239.868 x 149.850 um with 354 pins: 352 signal
pins, 176 on M5 and 176 on M7, all on the north and south edges, and VDD and
VSS with 11 M9 straps each. M1 to M4 and M6 are obstructed over 100 % of the
outline, M5 over 99.981 % and M7 over 99.972 %, the rest being the windows
of the 176 pins on each. No obstruction overlaps another or a pin, and the
nearest obstruction lies 0.096 um from each M5 pin and 0.128 um from each M7
pin. M8 carries the 14 straps as obstructions. Every pin of the abstract is
in the pin file with the same layer and centre, and the 198 north pins of
the pin file run west to east in the receiver partition's order.

With VIEWS_ROUTE=1, OpenROAD places the instance at R0 in a die of 280.32 x
190.08 um with its origin at (19.2, 20.16) um, places 352 chip pins on the
die edges and routes each to its block pin on M2 to M7. All 352 nets were
routed with no router violation. An earlier abstract with windows of one
pitch stopped the router before routing, with no access point at axi_clk.

The timing models of release 1.1 were read again in OpenSTA at SS and FF
with the same script. Every figure of the table above, the clock pin loads
and the clock insertion came out the same to 0.1 ps and 0.0001 fF. The
abstract and the pin file of release 1.1 are byte-identical to those of
release 1.0, so the OpenROAD reading and the trial route were not run again.

Changes from release 1.0 to release 1.1
---------------------------------------

Release 1.1 is a functional ECO on the routed layout of release 1.0. Only
wiring changed: three gate pins in the register block moved to other nets,
and the five nets that they left or joined were rerouted (signoff's frozen
check, run 16). No cell was added, removed, moved or resized.

==============================  ===========================================================
item                            change
==============================  ===========================================================
ports and pins                  none: the abstract (csie.lef) and the pin file are
                                byte-identical to release 1.0's
outline, placement, supply      none
grid, clock trees
GDS                             the wiring of five nets near the register block
netlist                         three pin connections: u_regs._2376_ A and B to the output
                                of a tie-high cell that also holds a lane memory's mask
                                pin, u_regs._2382_/B to the net that flags a read refused
                                at issue; the disturbed register, its next-state gates and
                                the inverter u_regs._2377_ are left unread (the register
                                keeps its place in its scan chain)
timing models                   296 values of csie_ss.lib and 183 of csie_ff.lib differ by
                                0.01 ps (coupling of the rerouted nets); no port figure
                                above changed
register behaviour              a COV read issued before the next occasion's first beat
                                returns the previous entry with OKAY; release 1.0 answered
                                SLVERR with data 0 when the first beat was accepted 3 to
                                about 18 clk edges after the read's address handshake
                                (design review DR-18). The interface document also gives
                                STATUS its true reset value (00000C00) and the outcome of
                                an arm written as the last report word is accepted (DR-19);
                                the logic of both is unchanged
==============================  ===========================================================

Spare cells: release 1.1 adds none. Its change needed no new gate, and
spare cells would have changed the base layers, which the ECO keeps as
released. The layout has 768 tie-high and 9 tie-low cells, each holding a
pin, whose outputs can feed further pins in a later metal-only change, as
this one did, but it has no spare gates or flops. A later fix that needs a
new gate therefore changes the base layers, and that change should add a
spare-cell set by the register block, the sequencer, the beam, delay and
quantizer control, and along the lane strips.

Changes from release 1.1 to release 1.2
---------------------------------------

Release 1.2 is a new layout (run 18; run 17's first layout of release 1.2
is superseded). The abstract (csie.lef) and pin file are byte-identical to
release 1.1's; the timing models are new. Read with
``scripts/read_views.tcl`` against release 1.1's models (rising edge, 0 ps
input transition): clk insertion 227.8 to 279.8 ps at SS (was 226.5 to
281.3) and 144.0 to 174.4 ps at FF (144.4 to 178.8); axi_clk 233.1 to 247.7
ps at SS (240.3 to 253.8) and 146.4 to 156.3 ps at FF (149.6 to 157.6).
Every clock tree path of both models, rise and fall, lies within 10 ps of
release 1.1's; the largest move is axi_clk's earliest falling insertion at
SS, 9.4 ps earlier. Clock pin loads at SS: clk 2.87 fF (2.64), axi_clk 4.00
fF (3.18). Port figures at SS, worst slack against the budgets: stream
inputs 52.7 ps (85.0), stream outputs 92.9 ps (149.2), AXI inputs 394.3 ps
(332.6), AXI outputs 420.8 ps (410.3); hold at the stream inputs 103.8 ps
(95.8) and the AXI inputs 80.8 ps (69.7). At FF: stream inputs 214.2 ps
(228.3), stream outputs 259.1 ps (286.9), hold at the stream inputs 42.2 ps
(43.0) and AXI inputs 32.0 ps (23.8). Every port figure still meets its
budget. The mean register clock arrival, the reference of the port budgets,
moved by at most 5.3 ps: clk 263.4 ps at SS and 166.0 ps at FF (268.7 and
171.0), axi_clk 262.2 and 160.9 ps (265.2 and 162.1), from the sign-off of
run 18 (``runs/18_release_1_2.rst``).

Power for the chip's budget (TT, SRAMs as Liberty power plus the specified
figures, run 18): 168.5 mW in accumulate, the figure to budget; 44.2 mW
idle with clocks running; 88.5 mW averaged over the workload run (the
sign-off's figure). Static drop at the workload power (the sign-off's,
run 18): 1.50% on VDD and 1.53% on VSS, both worst at a clock leaf buffer
(clkbuf_leaf_27_clk).
At the accumulate power (``make ir-drop-accumulate``, the project's own
grid analysis, which read 1.47% and 1.51% at the workload power where the
sign-off read 1.50% and 1.53%): 2.12% on VDD and 2.28% on VSS, within the 2.5%
share. Each SRAM's clock now stops in cycles without an access and in
reset, and runs in scan shift.

Spare cells: release 1.2 adds none. A trial with 17 sets of 14 spare gates
(by the register block, the sequencer, the beam, delay and quantizer
engines and each lane) changed the placement so that the clock trees came
out 7 to 12 ps earlier, which put clk's insertion outside the 10 ps that
release 1.2 keeps to release 1.1's (run 18). A later fix that needs a new
gate therefore still changes the base layers.

Changes from release 2.0 to release 2.1
---------------------------------------

Release 2.1 repairs two faults at the ports in both macros (interface
document, Access rules, and specification, Clocks and resets). An AXI
request that has not transferred when axi_rst_n is asserted now has no
effect, where release 2.0 carried out a write withdrawn after the slave had
raised its ready outputs, an arm included. IRQ_STATUS.done is now set for
every occasion whose last report word has been accepted, also when rst_n
falls right after that word or the word moves on one of the two clk edges
after the pin falls. The clear of IRQ_STATUS meets the done event on the
same edges as before.

Both macros are new layouts of the repaired RTL (run 25). csie's abstract
and pin file are byte-identical to release 2.0's, and the timing models are
new. Its clk tree is one level deeper, and axi_clk's tree is balanced to
it, so the insertion rose (table under Clocks): against release 2.0 by 14.9
and 10.9 ps (earliest and latest clk path) and by 24.6 and 24.0 ps on
axi_clk at SS, and by 8.7, 7.7, 14.0 and 12.5 ps at FF. Against release
1.1 both clk paths at FF and the latest at SS stay within 10 ps, while the
earliest clk path at SS (+16.3 ps) and axi_clk (up to +17.9 ps at SS and
+11.2 ps at FF) do not. Release 2.1 therefore no longer keeps the insertion
within 10 ps of release 1.1's, and the chip must balance to the figures
above.
Clock pin loads at SS: clk 2.89 fF (2.87), axi_clk 3.75 fF (4.00). Port
figures at SS, worst slack against the budgets, with release 2.0's in
parentheses: stream inputs 46.3 ps (52.7), stream outputs 92.9 ps (92.9),
AXI inputs 253.9 ps (394.3), AXI outputs 351.9 ps (420.8); hold at the
stream inputs 116.3 ps (103.8) and the AXI inputs 88.5 ps (80.8). At FF:
stream inputs 212.4 ps (214.2), stream outputs 254.0 ps (259.1), hold at the
stream inputs 43.8 ps (42.2) and AXI inputs 32.7 ps (32.0). Every port
figure still meets its budget. The mean register clock
arrival, the reference of the port budgets, moved with the trees: clk
277.9 ps at SS and 175.4 ps at FF (263.4 and 166.0 in release 2.0),
axi_clk 285.2 and 173.5 ps (262.2 and 160.9), from the sign-off of run 25.
csie16's figures are in section csie16.

Power for the chip's budget (TT, run 25): 169.0 mW in accumulate, the
figure to budget; 44.8 mW idle with clocks running; 89.1 mW averaged over
the workload run (the sign-off's figure). Static drop at the workload power
(the sign-off's): 1.40% on VDD and 1.08% on VSS. At the accumulate power
(``make ir-drop-accumulate``): 2.13% on VDD and 2.29% on VSS, within the
2.5% share. Standard-cell leakage: 0.0928 mW at TT and 0.8325 mW at SS 100
C.

csie16
------

``csie16`` is the estimator at 16 lanes, a hard macro of its own built from
csie's RTL and layout flow. Its top module csie16 holds csie at LANES = 16
(instance u_csie) and has csie's ports, clocks, resets, port budgets and
scan chains, so the sections above hold for it except where this section
says otherwise. The figures of this section come from its layout of release 2.1
(run 25), a new layout of the repaired RTL through the flow of its closure layout
(runs 21 and 22), and from the views written from it.

Views
~~~~~

``make csie16-handoff`` writes csie16's views into ``build/csie16/handoff``
with the same script as csie's, each named after the macro: csie16.gds,
csie16.lef, csie16_ss.lib, csie16_ff.lib, csie16.v, csie16.spef,
csie16_func.sdc, csie16_shift.sdc and csie16_pins.csv. The abstract, both
timing models and the pin file are also committed in ``views/`` beside
csie's, and csie16's sign-off configuration lists them as rebuilt views.
``make csie16-signoff-macro`` builds the views before the sign-off.
``make csie16-read-views`` reads them as described under Reading of the
views. The abstract's cell, the models' cell and the Liberty libraries are
named csie16, csie16_ss and csie16_ff.

Each model has csie's 352 pins and 678 timing arcs, with the same checks and
arcs on the same pins. The abstract has the outline below and 354 pins: the
352 signal pins, 176 on M5 and 176 on M7, and VDD and VSS with 23 M9 straps
each. M1 to M7 are obstructed as in csie's abstract, with the same windows
round the pins (0.096 um on M5, 0.128 um on M7), and M8 carries 28 straps as
obstructions. Every pin of the abstract is in the pin file with the same
layer and centre. In the routing trial (VIEWS_ROUTE=1) the instance stood at
(19.2, 20.16) um in a die of 291.336 x 197.1 um, which keeps the margins of
csie's trial, and all 352 nets were routed on M2 to M7 with no router
violation.

Outline and pins
~~~~~~~~~~~~~~~~

The outline is 250.884 x 156.870 um, frozen with csie16's RTL
(Porphyry-CSIE specification, Physical plan). The rows keep csie's margin of
2.16 um to the die edge, so the placement halo and the rules under Placement
apply unchanged: R0 only, the origin on a multiple of 0.192 um in x, and the
receiver partition abutting the north edge with no gap.

The pins have csie's edges, order and layers. They alternate between M5 and
M7 on the kit's tracks and are spread evenly along each edge with 3.0 um
left free at each end. On the longer edges they stand further apart than
csie's:

=====  ====  ==========================  ==========================
edge   bits  csie16, first to last pin   mean pitch, csie16 (csie)
=====  ====  ==========================  ==========================
north  198   x = 2.988 to 247.888 um     1.243 um (1.187 um)
south  154   x = 2.988 to 247.888 um     1.601 um (1.529 um)
=====  ====  ==========================  ==========================

The 198 north pins run west to east in the receiver partition's order, from
elem_data[0] to rpt_ready, as listed under Pins. Track snapping leaves
neighbouring north pins 1.188 to 1.292 um apart. A receiver partition made
for csie does not match csie16: the partition that abuts a csie16 instance
must take its south-edge pins from csie16_pins.csv, at the same x and on the
same layer.

Supply grid
~~~~~~~~~~~

csie16's grid is csie's with the M8 and M9 mesh at half csie's pitch, for
the accumulate power of 16 register files (Porphyry-CSIE specification,
csie16). M7 keeps csie's straps.

=====  ==========  ======  =======  =======  =======
layer  direction   width   spacing  pitch    offset
=====  ==========  ======  =======  =======  =======
M9     vertical    1.6 um  1.0 um   10.8 um  4.0 um
M8     horizontal  1.6 um  1.0 um   10.8 um  4.0 um
=====  ==========  ======  =======  =======  =======

The supply pins are the M9 straps. The 23 VSS straps are centred
6.16 um + k x 10.8 um and the 23 VDD straps 8.76 um + k x 10.8 um from the
west edge (k = 0 to 22), and each runs from y = 2.151 um to 154.719 um. The
chip grid connects to them there, as for csie, and has twice as many straps
to land on over the width of the block. The block's share of the static IR
drop stays 2.5 % of the supply, with the SRAM powers under Supply (16
fakeregfile_64x64 at 1.5 mW each and 4 fakeram_256x128 at 4.0 mW each).

Figures of the layout
~~~~~~~~~~~~~~~~~~~~~

Power is at TT (0.7 V, 25 C), with each SRAM at its Liberty power plus the
specified figure, as the sign-off counts it. In the accumulate window every
register file is read and written every cycle, so that window's power is
the figure for the chip's budget and for its grid. The idle window is the
readback at the end of the workload run, with the element stream idle and
the clocks running. Leakage is given at TT and at SS (0.63 V, 100 C). The
SRAM models have one typical view, so their leakage is the same at both
corners. Clock insertion is the models' clock tree path for a rising edge
at 0 ps input transition, and it has the meaning given under Clocks. Port
slacks are the worst of each group as read under Reading of the views,
against the budget (setup and output delay) or against 0 ps outside (hold
and minimum output delay), with the worst port in parentheses.

========================================  ==========================================================  ==============================
figure                                    value                                                       source
========================================  ==========================================================  ==============================
power, workload run                       100.7 mW, 75.1 mW of it SRAMs                               run 25, sign-off
static drop, workload power               0.79 %                                                      run 25, sign-off
clk mean register arrival, SS / FF        299.1 / 188.2 ps                                            run 25, sign-off
power, accumulate window                  219.57 mW                                                   run 25, ``power-windows``
power, idle (readback window)             53.61 mW                                                    run 25, ``power-windows``
leakage, standard cells, TT               0.1042 mW                                                   run 25, ``leakage-by-vt``
leakage, standard cells, SS 100 C         0.941 mW                                                    run 25, ``leakage-by-vt``
leakage, SRAM models, TT and SS           2.578 mW                                                    run 25, ``leakage-by-vt``
static drop, accumulate power             1.90 % VDD, 1.96 % VSS                                      run 25, ``ir-drop-accumulate``
clk insertion, SS                         233.2 to 309.4 ps                                           run 25 views
clk insertion, FF                         151.3 to 203.0 ps                                           run 25 views
axi_clk insertion, SS                     258.7 to 272.7 ps                                           run 25 views
axi_clk insertion, FF                     161.8 to 170.0 ps                                           run 25 views
clock pin load, SS                        clk 2.65 fF, axi_clk 4.26 fF                                run 25 views
clock pin load, FF                        clk 3.10 fF, axi_clk 4.72 fF                                run 25 views
stream inputs, setup, SS / FF             +74.7 ps (elem_valid) / +234.7 ps (elem_valid)              run 25 views
stream inputs, hold, SS / FF              +118.1 ps (scan_in[3]) / +54.2 ps (elem_data[11])           run 25 views
stream outputs, delay, SS / FF            +89.1 ps (scan_out[2]) / +259.3 ps (elem_ready)             run 25 views
stream outputs, min delay, SS / FF        +148.4 ps (scan_out[13]) / +73.4 ps (scan_out[13])          run 25 views
AXI inputs, setup, SS / FF                +254.8 ps (s_axi_awvalid) / +488.7 ps (s_axi_awvalid)       run 25 views
AXI inputs, hold, SS / FF                 +82.5 ps (s_axi_wstrb[1]) / +31.1 ps (s_axi_araddr[11])     run 25 views
AXI outputs, delay, SS / FF               +360.4 ps (s_axi_awready) / +550.6 ps (s_axi_awready)       run 25 views
AXI outputs, min delay, SS / FF           +102.6 ps (s_axi_rdata[31]) / +49.2 ps (s_axi_rdata[28])    run 25 views
scan_in[0], setup and hold, SS            +995.1 ps, +94.7 ps                                         run 25 views
scan_in[0], setup and hold, FF            +1079.5 ps, +35.2 ps                                        run 25 views
scan_out[0], delay and min delay, SS      +1020.9 ps, +126.2 ps                                       run 25 views
scan_out[0], delay and min delay, FF      +1090.6 ps, +61.4 ps                                        run 25 views
spare gates                               845 cells in 65 groups, 0.98 % of the 86,331 placed cells   run 25, spares report
========================================  ==========================================================  ==============================

The stream groups include scan_in[15:1] and scan_out[15:1]. Every port
meets its budget at both corners. The accumulate power's drop is within the
block's 2.5 % share, and the chip grid must keep its own drop to the straps
within the rest of the chip's budget at that power.

Spare gates
~~~~~~~~~~~

csie16 holds spare gates for later metal-only fixes, which csie has not. The
layout flow places them after the first global placement, in groups, in
every lane pair and every unit region with at least 200 cells
(Porphyry-CSIE specification, csie16), and detailed placement then
legalizes each group near that place:

======================================================  ======
region                                                  groups
======================================================  ======
each lane pair (lanes 2k and 2k+1, k = 0 to 7)          4
u_despread                                              12
u_delay, u_vector                                       5 each
u_beam, u_quant                                         3 each
u_pilot, u_regs, u_sequencer, u_subband                 1 each
u_sync, u_axi_sync                                      none
======================================================  ======

Group n of a region holds the tie-low cell spare_<region>_<n>_tie_low, the
tie-high cell spare_<region>_<n>_tie_high and eleven gates
spare_<region>_<n>_gate_0 to _gate_10: two INVx2, a BUFx2, two NAND2x1, two
NOR2x1, an AND2x2, an AOI22x1, an OAI22x1 and an XOR2x1, all
ASAP7_75t_R. The tie-low cell drives the net spare_<region>_<n>_tied, which
holds every gate input of the group at 0, every gate output is open, and the
tie-high cell is left free. The cells are dont_touch, so the leakage stage
kept them in RVT. There are no spare flops, because a flop outside the scan
chains would break full scan.

A metal-only fix takes gates from the group nearest the logic it changes,
moves their inputs from the tied net to the nets of the fix and connects
their outputs to the new loads. An input that the fix does not need stays on
the tied net for a 0, or is moved to the tie-high cell's output for a 1.
Only metal and via layers change, so the chip keeps csie16's base layers,
its outline, pins and abstract (csie16.lef and csie16_pins.csv), and takes a
new csie16.gds, netlist, SPEF, constraints and timing models from
``make csie16-handoff``.

Differences from csie
~~~~~~~~~~~~~~~~~~~~~

The register map, report words, reset behaviour and access rules are
csie's, including the first-beat boundary of a COV read (clk edge A + 2)
(Porphyry-CSIE interface, Macros). Software and the chip see the following
differences:

==================================  ====================  ====================
item                                csie                  csie16
==================================  ====================  ====================
macro, cell and view names          csie, csie_*          csie16, csie16_*
STATUS.LANES, bits [15:8]           12                    16
STATUS after reset                  00000C00              00001000
COV readback latency, LANES + 2     14 clk cycles         18 clk cycles
sustained element rate              32 beats in 176 clk   32 beats in 132 clk
                                    cycles                cycles
outline                             239.868 x 149.850 um  250.884 x 156.870 um
pin positions                       csie_pins.csv         csie16_pins.csv
M8 and M9 mesh pitch, straps        21.6 um, 11 each      10.8 um, 23 each
spare gates                         none                  see Spare gates
power, drop, clock insertion and    Clocks, Changes from  Figures of the layout
port slacks                         release 2.0 to 2.1
==================================  ====================  ====================

Software that derives the lane count or the readback time must read
STATUS.LANES rather than assume 12. A COV read waits 4 more clk cycles on
the readback bus, and a 273-PRB occasion ends sooner because the element
stream accepts beats faster (Porphyry-CSIE specification, Throughput).

Chip-level simulation
---------------------

The netlist and the RTL instantiate kit cells for the synchronizers
(DFFHQNx1_ASAP7_75t_R) and the clock gates (ICGx1), so a chip-level
simulation needs the kit's sequential cell models. With those models, Verilator
5.046 lets the second synchronizer flop take the first flop's new value on
the same edge, so the internal reset follows the pin one edge early. The
simulator named in the tool notes and the sign-off command's Liberty-derived
models give the two edges, as built. A chip-level test in Verilator must use
a model with nonblocking flops for these cells, or allow for the difference.
