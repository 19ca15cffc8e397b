Porphyry-CSIE specification
===========================

Porphyry-CSIE is the Type-II CSI-RS channel estimator of one carrier group.
It despreads the 32 CSI-RS ports on four receive antennas, accumulates the
32-port Hermitian covariance over an occasion, keeps the subband channels,
chooses four orthogonal DFT beams from the covariance, compresses the subband
channels on those beams into a few delay bases and sends the quantized
coefficients back to the receiver partition as 64-bit report words.

The block is built as two flat ASAP7 macros from the same RTL. ``csie``
has 12 lanes and is the macro of release 1.2. ``csie16`` has 16 lanes, and
its top module ``csie16`` holds the module ``csie`` at LANES = 16 as
instance ``u_csie``, with the same ports. Where a value depends on the lane
count, both are given. Everything seen at the ports and registers is
specified in the interface document (Porphyry-CSIE interface). This document
gives the function bit for bit, the clocking and reset behaviour, the
structure and the physical plan. The Python model in ``model/`` follows it
exactly and is the reference of the testbench.

Notation
--------

All arithmetic is on integers. ``x >> s`` is an arithmetic right shift
(rounding toward minus infinity). ``sat_n(x)`` limits ``x`` to the range of an
n-bit two's complement number, -2^(n-1) to 2^(n-1)-1. ``rnd(x, s)`` divides by
2^s and rounds half away from zero: for s = 0 it is x, otherwise it is
``sign(x) * ((|x| + 2^(s-1)) >> s)``. A complex value is a pair (I, Q) and
``conj`` negates Q. "Ties go to the lower index" applies to every choice of a
maximum below.

Configuration
-------------

The configuration is written over AXI4-Lite (register map in the interface
document) and takes effect only when the block is armed. An arm (CTRL.arm)
copies every field below into the core in one clk cycle, and that copy serves
exactly one occasion. Fields written after the arm are used from the next
arm, so an occasion never starts with a mix of old and new values.

==========  =======  =====================================================
field       range    meaning
==========  =======  =====================================================
PRB_START   0..274   first PRB of the band on the carrier grid
N_PRB       1..273   PRBs in the occasion, PRB_START + N_PRB <= 275
SB_SIZE     0..3     subband size P = 4, 8, 16 or 32 PRBs
SCALE       0..15    right shift applied to the despread sums
PANEL       0..2     (N1, N2) = (4, 4), (8, 2) or (16, 1)
NUM_DELAYS  1..4     M, the number of kept delays, at most N_SB
C_INIT[t]   31 bits  Gold sequence initialisation of CSI-RS symbol t (0..3)
==========  =======  =====================================================

The number of subbands is
``N_SB = floor((PRB_START + N_PRB - 1) / P) - floor(PRB_START / P) + 1``.
The configuration is in range when every field is in its range, N_SB <= 19
and 1 <= M <= min(4, N_SB). STATUS.cfg_error shows a written configuration
that is out of range, and an arm is not taken while it is.

An arm is taken when the block is idle, not yet armed and the configuration
is in range. Otherwise it has no effect on the core, and STATUS.armed tells
software whether it was taken. The first accepted element beat of the
occasion uses the copy and clears STATUS.armed, and the copy stays in force
until the occasion's report has been sent.

Element stream and despreading
------------------------------

An occasion carries exactly N_PRB PRBs of 32 beats each. Beat e (0..31) of a
PRB belongs to CDM group g = e div 8, CSI-RS symbol t = (e mod 8) div 2 and
subcarrier k' = e mod 2. Beat 32 N_PRB - 1 is the last beat, and elem_last is
expected on it and on no other beat (see Exceptional cases).

Pilots
~~~~~~

Each symbol t has its own Gold sequence c_t(n), with

- x1(0) = 1, x1(1..30) = 0, x1(n+31) = x1(n+3) xor x1(n),
- x2(i) = bit i of C_INIT[t] for i = 0..30,
  x2(n+31) = x2(n+3) xor x2(n+2) xor x2(n+1) xor x2(n),
- c_t(n) = x1(n + 1600) xor x2(n + 1600).

The element of PRB r of the occasion (absolute PRB N = PRB_START + r),
symbol t and subcarrier k' uses the pilot index m = 2N + k' and the sign pair
pI = 1 - 2 c_t(2m), pQ = 1 - 2 c_t(2m+1). All four CDM groups of a PRB use
the same pilots. The scale 1/sqrt(2) of the QPSK pilot is left out.

The generators are brought to sequence position 4 PRB_START of the armed
copy while the block is idle: x1 starts from its constant state at 1600, x2
takes a fixed 1600-step jump (a 31 x 31 XOR matrix applied to C_INIT[t]), and
both then step several positions a cycle. This starts in the clk cycle after
the arm is taken and ends within PRB_START / 2 + 4 clk cycles. elem_ready
stays low until it has ended, so no warm-up falls inside an occasion and the
generators and the rest of the core always work from the same copy.

Despreading
~~~~~~~~~~~

For antenna a (0..3) the element y = (yI, yQ) is elem_data[32a+15:32a] and
elem_data[32a+31:32a+16], both 16-bit two's complement. The pilot is removed
by ``d = (yI pI + yQ pQ, yQ pI - yI pQ)`` (18 bits).

Port s (0..7) of CDM group g is port p = 8g + s. Its cover code is
w(s, t, k') = wf(s mod 2, k') wt(s div 2, t) with

- wf(0, k') = +1, wf(1, k') = +1 for k' = 0 and -1 for k' = 1,
- wt(0, t) = (+1, +1, +1, +1), wt(1, t) = (+1, -1, +1, -1),
  wt(2, t) = (+1, +1, -1, -1), wt(3, t) = (+1, -1, -1, +1).

The despread sum of port p on antenna a is D = sum over the eight beats of
the group of w(s, t, k') d (21 bits, exact). The channel estimate is
``h = (sat_10(rnd(D_I, SCALE)), sat_10(rnd(D_Q, SCALE)))``.

A vector is one antenna's 32 estimates of one PRB. Vectors enter the
covariance in the order PRB 0 antenna 0, PRB 0 antenna 1, ..., PRB 0 antenna
3, PRB 1 antenna 0 and so on.

Covariance
----------

The covariance has 528 entries R(i, j), 0 <= i <= j <= 31, numbered in
row-major upper-triangle order, ``k(i, j) = 32 i - i (i - 1) / 2 + (j - i)``.
Each entry is a pair of 32-bit two's complement values, zero at the start of
an occasion. For every vector h, in the order above,

- R_I(i, j) = sat_32(R_I(i, j) + hI_i hI_j + hQ_i hQ_j),
- R_Q(i, j) = sat_32(R_Q(i, j) + hQ_i hI_j - hI_i hQ_j).

Each addition saturates on its own, so the order of the vectors is part of
the definition. The product is at most 21 bits.

Lane table
~~~~~~~~~~

The parameter LANES (8, 11, 12 or 16) gives S = 528 / LANES slots a vector.
Entry k belongs to one lane at one slot, and slot c of a lane is held at word
c of its accumulator SRAM. In slot c a lane multiplies the row port i of its
entry (first operand) by the column port j (second operand), both taken from
the broadcast register through selects that a table indexed by the slot
drives.

==============================  ==========================  ==============================
quantity                        csie (LANES = 12)           csie16 (LANES = 16)
==============================  ==========================  ==============================
slots a vector, S               44                          33
entry of lane l at slot c       k = 12 c + l                R(l, l + c) for c = 0..31-l,
                                                            R(31 - l, c - 1) for
                                                            c = 32-l..32
lane and slot of R(i, j)        lane k mod 12,              lane i at slot j - i for
                                slot k div 12               i <= 15, lane 31 - i at
                                                            slot j + 1 for i >= 16
first operand select            32:1 (any row)              2:1 (port l or 31 - l)
second operand select           32:1                        32:1
==============================  ==========================  ==============================

At 16 lanes lane l holds row l from its diagonal entry onwards and then row
31 - l from its diagonal entry onwards, so its first operand is one of two
fixed ports. The other legal values are used by no macro: LANES = 8 holds
rows l, 31-l, 15-l and 16+l in lane l, in that order, each row from its
diagonal entry onwards, and LANES = 11 holds entry k in lane k mod 11 at
slot k div 11.

Subband sums
------------

With P the subband size, PRB r of the occasion lies in subband
``sb(r) = floor((PRB_START + r) / P) - floor(PRB_START / P)``, and cnt(n) is
the number of PRBs of the occasion in subband n. The first and the last
subband can be partial. The subband sum of antenna a, port p and subband n is
the exact sum of the estimates h of that antenna and port over the PRBs of
the subband (16-bit two's complement, at most 32 x 512 in size). The average
is ``hbar = sat_10(rnd(sum x RECIP(cnt(n)), 15))`` for I and Q apart, with
``RECIP(c) = floor(32768 / c + 1/2)`` for c = 1..32.

Beam choice
-----------

Each polarization holds N1 N2 = 16 ports. Port p (0..15) of a polarization
sits at array position p1 = p div N2, p2 = p mod N2. The oversampling is O1 =
4, and O2 = 4 for N2 > 1, O2 = 1 for N2 = 1. Beam (m1, m2), m1 in
0..N1 O1 - 1, m2 in 0..N2 O2 - 1, has the index b = m1 N2 O2 + m2 (0..255).

Phase table
~~~~~~~~~~~

COS(k) = rnd-to-nearest(127 cos(2 pi k / 64)) and SIN(k) likewise with sin,
for k = 0..63 (no value lies on a half). Beam (m1, m2) gives the port offset
(d1, d2) the phase index
``phi(m, d) = (m1 d1 (64 / (N1 O1)) + m2 d2 (64 / (N2 O2))) mod 64``.

Lag sums and scores
~~~~~~~~~~~~~~~~~~~

The co-polar sum of ports p <= q (0..15) is A(p, q) = R(p, q) + R(16+p, 16+q)
(exact). Its lag is d = (q1 - p1, q2 - p2). The lag sum C(d) is the exact sum
of A(p, q) over all p <= q with lag d, and CT(d) = C(d) >> 8 for I and Q
apart. There are 25, 23 and 16 lags for the three panels. The score of beam m
is

``score(m) = sum over lags of w(d) (CT_I(d) COS(phi) - CT_Q(d) SIN(phi))``

with w(0, 0) = 1 and w(d) = 2 for every other lag. This is b^H (R_AA + R_BB) b
up to scale.

Greedy choice
~~~~~~~~~~~~~

Beam 0 is the beam with the highest score. It fixes the orthogonal group
(q1, q2) = (m1 mod O1, m2 mod O2), whose N1 N2 members are the beams with
m1 mod O1 = q1 and m2 mod O2 = q2. Beams 1, 2 and 3 are the three highest
scores of the rest of that group, in descending order. Ties go to the lower
beam index throughout.

Delay compression
-----------------

Projection
~~~~~~~~~~

For antenna a, polarization u (0, 1), chosen beam i (0..3) with (m1, m2) and
subband n, with phi_p = phi(m, (p1, p2)) and hbar the average of port
16u + p,

``x = sum over p of (COS(phi_p) hbar_I + SIN(phi_p) hbar_Q, COS(phi_p) hbar_Q - SIN(phi_p) hbar_I)``

and xT = x >> 7 for I and Q apart.

Transform
~~~~~~~~~

For delay tau = 0..N_SB - 1, with r = (tau n) mod N_SB,
TC = rnd-to-nearest(127 cos(2 pi r / N_SB)) and TS likewise with sin (values
on a half round away from zero),

``Y = sum over n of (xT_I TC + xT_Q TS, xT_Q TC - xT_I TS)``

and the coefficient YT = (sat_16(Y_I >> 10), sat_16(Y_Q >> 10)).

Delay choice
~~~~~~~~~~~~

The power of delay tau is P(tau), the sum of YT_I^2 + YT_Q^2 over the 32
combinations of antenna, polarization and beam. The M kept delays tau_0 to
tau_(M-1) are the M highest powers in descending order, ties to the lower
delay. Antenna a has 8M coefficients c(a, k) = YT(a, u, i, tau_j) with
k = (4u + i) M + j.

Quantization
------------

For each antenna a, with pk = c_I^2 + c_Q^2 of each coefficient, the
reference r_a is the coefficient with the highest pk (ties to the lower k).

- Amplitude: 7 if pk = 0, else the smallest t in 0..6 with pk 2^(t+1) > p_ref,
  else 7. The reference itself gets 0.
- Phase: z = c conj(c_ref), x = z_I, y = z_Q, ax = abs(x), ay = abs(y). If x = y = 0
  the phase is 0. Otherwise the sector s (0..4) is, for ay <= ax: 0 if
  256 ay < 51 ax, else 1 if 256 ay < 171 ax, else 2; and for ay > ax: 4 if
  256 ax < 51 ay, else 3 if 256 ax < 171 ay, else 2. The phase is s for
  x >= 0, y >= 0; 8 - s for x < 0, y >= 0; 8 + s for x < 0, y < 0; and
  (16 - s) mod 16 for x >= 0, y < 0. The reference itself gets 0.

The report is 2 + 4M words. Their format is in the interface document.

Occasion sequence
-----------------

==========  ============================================  =============================
state       work                                          elem_ready
==========  ============================================  =============================
idle        arm taken, generators positioned from the     1 when enabled, armed and
            armed copy                                    positioned
accumulate  despreader, lanes and subband sums            1 while the input has room
beam        beam engine reads the covariance              0
delay       delay engine reads the subband sums           0
report      quantizer and report stream                   0
==========  ============================================  =============================

The first accepted beat moves idle to accumulate and clears STATUS.armed.
After the last vector has been written into the accumulators
the beam engine runs, then the delay engine, then the quantizer, whose words
leave on the report stream. The block returns to idle when the last report
word has been accepted, counts the occasion in OCC_COUNT and sets
IRQ_STATUS.done. The covariance stays readable over AXI until the next
occasion's first beat is accepted: a read whose address handshake comes at
least three clk edges before that beat returns the entry of the finished
occasion, and one that comes later is refused (interface document, Access
rules). This boundary is the same in csie and csie16. The core state
refuses or answers a read when its request is issued to the readback bus,
and the next occasion's zero pass waits for a read in flight, so only the
time to the answer grows with the lane count (Readback bus). The next
occasion needs a new arm, which is taken once the block is idle, so software
arms after IRQ_STATUS.done.

Throughput
~~~~~~~~~~

One vector takes S cycles of the lanes, so a PRB takes 4S cycles, and the
element stream is throttled to 32 beats in every 4S cycles. A 273-PRB
occasion accepts its last beat after about 272 x 4S + 40 cycles. The
measured figures below are occasion_cycles of the testbench's workload run
(273 PRBs).

=================================  ====================  ====================
quantity                           csie                  csie16
=================================  ====================  ====================
cycles a PRB, 4S                   176                   132
273-PRB occasion, 272 x 4S + 40    47,912                35,944
occasion_cycles, measured          47,892 (release 1.2,  35,930 (run 19)
                                   run 18)
occasion_cycles goal               none                  at most 36,500
occasion_cycles x LANES            574,704               574,880
occasion_cycles x LANES goal       at most 584,000       at most 584,000
=================================  ====================  ====================

Exceptional cases
-----------------

=============================================  ====================================================
case                                           outcome
=============================================  ====================================================
elem_last on a beat other than the last        STATUS.len_error is set, the beat is used as data
last beat without elem_last                    STATUS.len_error is set, the occasion ends normally
configuration out of range                     STATUS.cfg_error is 1, an arm is not taken, so
                                               elem_ready stays low
arm outside idle, or while armed               no effect on the core; STATUS.armed shows whether
                                               the block is armed
configuration written after the arm            used from the next arm
configuration written mid-occasion             used from the next arm
AXI covariance read in accumulate or beam      SLVERR, data 0
AXI covariance read in idle, delay or report   the entry as last written
=============================================  ====================================================

len_error is cleared at the first beat of the next occasion, and set again
when that beat carries elem_last. A source that
stops early leaves the block in accumulate until rst_n.

Clocks and resets
-----------------

=======  ========  ==========  =====================================================
clock    port      period      contents
=======  ========  ==========  =====================================================
clk      clk       740.7 ps    everything except the AXI slave and the
                               configuration registers
axi_clk  axi_clk   1481.4 ps   AXI4-Lite slave, configuration, IRQ_STATUS, irq
=======  ========  ==========  =====================================================

axi_clk is divided by two from the source of clk outside the block, with
every rising edge of axi_clk on a rising edge of clk. Paths between the two
clocks are timed as synchronous single-cycle paths. Configuration registers
are read directly by the clk domain, and the clk domain's status, counters
and covariance are reached from AXI through a request and acknowledge toggle
pair.

Each clock has its own active-low reset (rst_n, axi_rst_n), asynchronous at
the pin. Each goes through a two-stage synchronizer of plain flops
(DFFHQNx1, no asynchronous clear) in its own domain, so the internal reset
both asserts and releases on the second rising edge of its clock after the
pin changes. Nothing else reads the pin. Control state resets synchronously
from the synchronizer output, and the other domain reads that output as an
ordinary timed signal. Datapath registers and the SRAMs have no reset. Every
handshake output (elem_ready, rpt_valid, s_axi_awready, s_axi_wready,
s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq) is its boundary register
ANDed with its domain's synchronized reset. The logic behind a port is in
reset exactly while that output is low, so no port accepts or offers a
transfer while the logic behind it is in reset, and every output changes on
a clock edge only.

=========  ============================  ===================================================
reset      minimum length                effect of this reset alone
=========  ============================  ===================================================
rst_n      16 clk cycles, clocks         the occasion is abandoned and the block is idle and
           running                       not armed; no report word is sent; an occasion
                                         whose last report word has been accepted,
                                         including on the first two clk edges after the
                                         pin falls, sets IRQ_STATUS.done;
                                         the covariance and subband contents are undefined
                                         until the next occasion's report; STATUS (but
                                         its LANES and cfg_error fields), OCC_COUNT and
                                         len_error are cleared; a pending AXI
                                         access to the clk domain is answered SLVERR, and
                                         every such access is answered SLVERR while rst_n is
                                         asserted; the configuration registers are kept,
                                         and a new arm is needed
axi_rst_n  8 axi_clk cycles, clocks      the AXI slave is idle and the configuration and
           running                       IRQ_STATUS return to their reset values
                                         (CTRL.enable = 0); an armed or running occasion
                                         keeps its armed copy, and one in progress finishes
                                         and sends its report
=========  ============================  ===================================================

The synchronizer delays assertion and release alike, so the internal reset
lasts as long as the pin is low, give or take one cycle. 16 clk cycles cover
the lane pipeline (at most 9 stages) and the toggle pair between the domains,
whose axi_clk side sees 8 edges. Both halves of the toggle
pair are cleared when either reset is asserted.

Modes
-----

====== ========= ========= ======= ============================================
mode   clk       axi_clk   scan_en use
====== ========= ========= ======= ============================================
func   740.7 ps  1481.4 ps 0       normal operation
shift  10 ns     10 ns     1       scan shift through 16 chains at 100 MHz
====== ========= ========= ======= ============================================

Every register except the four synchronizer flops is a scan flop (SDFHx1,
with QN only, so the chains invert). Chain 0 holds the axi_clk registers and
chains 1 to 15 share the clk registers evenly, so that no chain mixes clocks.
Chains are stitched by location after the first global placement, and none
ends on a synchronizer's first stage. Clock gates are ICG cells behind
csie_clock_gate with their test enable on scan_en.

Structure
---------

===============  ======================================================
module           function
===============  ======================================================
csie16           top level of csie16, csie at LANES = 16 (instance u_csie)
csie             top level of csie (LANES = 12), occasion state and readback
                 routing
csie_despread    pilot removal, cover codes, rounding to 10 bits
csie_pilot       four Gold generators and their positioning
csie_vector      one PRB of estimates and the 640-bit broadcast register
csie_sequencer   occasion state, slot, antenna and PRB counters, lane control word
csie_lane        operand selects, complex multiply, saturating accumulate
csie_acc_ram     accumulator SRAM wrapper
csie_subband     subband sums
csie_sb_ram      subband SRAM wrapper
csie_beam        lag sums, beam scores, greedy choice
csie_delay       averages, projection, transform, delay choice
csie_quant       quantizer and report stream
csie_axi         AXI4-Lite slave
csie_regs        configuration, status, IRQ and the toggle pair
csie_clock_gate  ICG wrapper
csie_sync        reset synchronizer
===============  ======================================================

In csie16 every instance of csie lies one level down, so its hierarchical
names begin with ``u_csie.``.

Lane pipeline
~~~~~~~~~~~~~

Each lane has a fixed pipeline from the broadcast register to the
accumulator write, of the same length in every lane, with no stall. The
sequencer sends every lane one control word a cycle (slot, vector valid,
first vector), which each lane registers at its own boundary. The broadcast
register holds port p of the current vector at bits [20p+9:20p] (I) and
[20p+19:20p+10] (Q).

======  ===========================================================
stage   work
======  ===========================================================
1       broadcast wire, operand selects
2       radix-4 Booth recoding, partial products, first carry-save level
3       carry-save reduction of Re and Im
4       last carry-save levels, carry-propagate add into the product
        register at the SRAM pins, SRAM read on the same edge
5       saturating accumulate, SRAM write
======  ===========================================================

The accumulate add lies between the SRAM read data and the SRAM write data
pins, so it has one cycle. The upper 11 bits of each 32-bit sum are chosen
from precomputed increment and decrement of the read value on the carry out
of bit 20, with saturation. While the first PRB of an occasion arrives each
lane writes zeros to its S words, so no first-vector select sits in that
loop. Slot c is read S cycles after its previous read and S - 1 cycles after
its previous write, so no forwarding is needed while S >= 2.

Memories
~~~~~~~~

===========  =====================  ============  ===================  =============================
memory       macro                  count         word                 use
===========  =====================  ============  ===================  =============================
accumulator  fakeregfile_64x64      LANES, 12 in  {Q[31:0], I[31:0]}   words 0..S-1, one entry each
             (fakeregfile_128x64    csie and 16
             at 8 lanes)            in csie16
subband      fakeram_256x128        4             four ports of        words 0..151 subband sums,
                                                  16-bit I and Q       152..255 coefficients
===========  =====================  ============  ===================  =============================

Subband SRAM a holds antenna a. The sum of port p and subband n is in word
8n + (p div 4), slot s = p mod 4, with I at bits [32s+15:32s] and Q at
[32s+31:32s+16]. The first PRB of a subband writes its word, and later PRBs
read, add and write it, 16 accesses per antenna per PRB. Coefficient words
from 152 on hold the delay engine's YT values in the same slot format.

Both macros read on the clock edge that samples the address, and their data
is valid after the clock-to-output delay of the macro's Liberty view. The
fakeregfile has a read port (rclk, ren_in, raddr_in, rdata_out) and a write
port with a bit mask (wclk, wen_in, waddr_in, wdata_in, wmask_in). The
fakeram_256x128 has one port (clk, ce_in, we_in, addr_in, wd_in, rd_out) that
reads when ce_in is 1 and we_in is 0.

SRAM clocks
~~~~~~~~~~~

Each SRAM is clocked through a clock gate of its own, a csie_clock_gate in
its wrapper. An accumulator SRAM has one gate for both its clock pins,
enabled by ren | wen, so that the accumulate loop from rdata_out to
wdata_in keeps one clock; a subband SRAM's gate is enabled by its ce_in.
The enables are registers (ren and wen are lane registers with reset, and
ce is the occasion state's choice among the engines' enable registers),
so each reaches the gate's latch within the cycle before the edge on which
the SRAM samples it. An SRAM clock pin therefore rises in exactly the
cycles in which the SRAM is read or written, with no extra cycle for the
gate's enable timing. A port that is not enabled does nothing on an edge, so
the gating changes no SRAM content or output.

In scan shift (scan_en = 1) the gates' test enable opens them, as for every
other gate in the block, so the SRAM clocks run on every shift edge and no
gate's latch is on a shift path; the SRAM contents are undefined after
scan. While rst_n is asserted the lane enables are held at 0 and the
occasion state at idle, so from the second clk edge after the pin falls the
SRAM clocks stop until the first access after the release. The SRAMs have
no reset and keep their (undefined) contents through it, as before the
gating.

Size
~~~~

LANES is 12 in csie. It was set from the first synthesis of the complete
RTL with every register kept, to come nearest the planned 78,000 cells:
86,299 cells at 16 lanes, 79,681 at 12 and 75,799 at 11. csie16 holds
LANES at 16 for a shorter occasion (Throughput).

=========================  =================  =================
quantity                   csie               csie16
=========================  =================  =================
top module                 csie               csie16
LANES                      12                 16
cycles a vector, S         44                 33
SRAMs                      12 + 4 = 16        16 + 4 = 20
=========================  =================  =================

The throughput goal holds at both sizes (occasion_cycles x LANES is 574,704
in the workload run of run 13 for csie, and 574,880 in run 19 for csie16,
against 584,000).

Readback bus
~~~~~~~~~~~~

Outside accumulate, the lanes' read ports serve a pipelined 64-bit readback
bus that passes through the lanes. A request names an entry k, and the entry
returns a fixed number of cycles later, in request order. The beam engine
owns the bus in beam, and the AXI covariance window at other times.

Each lane adds one register stage to the bus, and the lane that holds the
entry adds two more for its SRAM read, so the entry leaves the last lane
LANES + 2 clk cycles after the request enters the first lane.

================================  ====  ======
quantity                          csie  csie16
================================  ====  ======
readback latency in clk cycles    14    18
================================  ====  ======

Physical plan
-------------

The figures of this section are csie's. csie16 follows the same plan, and
the subsection csie16 gives where it differs.

Outline
~~~~~~~

The die is a rectangle of aspect 1.6:1 with the long edge north. Its core
holds the synthesized standard cells, counted with their scan flops, and the
macros at 62% starting utilization. The core keeps a margin of 2.16 um (eight
rows) to the die edge, and rows and sites are whole.

==================================  ====================
quantity                            value
==================================  ====================
standard cells with scan flops      12,837.7 um2
macros (12 x 234.08, 4 x 1,404.48)  8,426.9 um2
core area at 62%                    34,297.6 um2
core (539 rows x 4,362 sites)       235.548 x 145.530 um
die                                 239.868 x 149.850 um
==================================  ====================

The figures are those of run 05 (Layout runs) on the 78,711-cell netlist. The
rows and sites are frozen with the RTL, so later netlists keep this outline.

Floorplan
~~~~~~~~~

The subband SRAMs stand upright in two columns on each side, because their
pins are M4 squares on one long edge and M4 runs east-west (DR-14 in the
design review). SB0 (north-west) and SB3 (south-east) take the outer columns,
flush with the core edge, and SB1 (north-east) and SB2 (south-west) stand one
channel of 8.1 um further in. The two columns of a side overlap by 22.47 um,
so that channel carries the outer SRAM's pins that face the back of the inner
one (78 pins of SB0 need 3.74 um of M5 tracks). SB0 and SB2 are mirrored
(DEF FN) and SB1 and SB3 unmirrored (DEF N), so every pin edge faces the
centre, with the write pins in its north part towards the subband logic and
the read pins in its south part towards the delay engine and quantizer.

========================  =========================================================
region                    contents
========================  =========================================================
north band (24.84 um)     element ingress, despreader, pilot, vector stage and
                          subband accumulator, under the stream pins
lane field, north half    lanes 0 to 5 in strips 28.2 um wide, each SRAM at the
                          north end of its strip with its pins towards the lane
centre                    broadcast register and sequencer along an east-west spine
lane field, south half    lanes 6 to 11, each SRAM at the south end of its strip
south band (24.84 um)     beam and delay engines, quantizer, registers and AXI
                          slave, over the AXI, clock, reset and scan pins
========================  =========================================================

The two corners behind the inner columns carry soft placement blockages,
because cells there reach the rest of the die only across an SRAM. Each
lane's accumulate logic (its product registers and saturating adders) is
fenced in a region 8.1 um wide at its SRAM's pin edge, because the loop from
SRAM read data to write data has one cycle. Every macro has a 2.16 um halo
with a placement blockage and is moved by less than one track pitch so that
its pins lie on the M4 and M5 tracks. Macros, pins and fences are placed by
scripts that find them by query. The figures are those of run 10 (Layout
runs).

Pins
~~~~

The 198 stream pins stand on the north edge, west to east in index order
(antenna-major, I before Q, LSB first): elem_data[0] to elem_data[127],
elem_valid, elem_last, elem_ready, then rpt_data[0] to rpt_data[63],
rpt_valid, rpt_last and rpt_ready. The 154 AXI, interrupt, clock, reset and
scan pins stand on the south edge. Pins are on M5 and M7.

Power grid
~~~~~~~~~~

=====  ===========================  ========  ========
layer  use                          width um  pitch um
=====  ===========================  ========  ========
M1 M2  followpin rails              0.018     row
M5     straps                       0.12      5.4
M6     straps                       0.288     5.4
M7     straps                       0.544     10.8
M8     mesh                         1.6       21.6
M9     mesh, block supply pins      1.6       21.6
=====  ===========================  ========  ========

Over every SRAM, M5 straps at 1.35 um cross its east-west M4 supply
stripes through M4 to M5 vias. The M6 to M7 vias
use a cut pitch of 0.078 um and the M8 to M9 vias 0.114 um, for the via
spacing rules. Signal routing uses M2 to M7, and M8 and M9 carry only the
grid.

Clocks and scan
~~~~~~~~~~~~~~~

Each clock has its own tree from its south pin, built after placement, with
the SRAM clock gates on the register tree: each gate takes the place of a
leaf buffer, fed from the input net of the leaf nearest its SRAM, placed
beside the SRAM's clock pin and sized ICGx8DC for a leaf's drive. The two trees share no path, so
their balance at the registers that exchange data is checked at SS and FF,
and every crossing bit is padded for hold at FF.

Every flop except the four synchronizer flops is swapped for SDFHx1 after
the floorplan. After the first global placement the chains are stitched by
location: chain 0 holds the 303 axi_clk flops and chains 1 to 15 hold the
clk flops, 1,076 or 1,077 each (run 05). After that placement a flow stage
copies every broadcast and sequencer register with more than 16 loads,
grouping the loads by location, so that none drives more than 16 input pins
counted through buffers and inverters.

Budgets
~~~~~~~

=================================  =====================================================
path                               budget
=================================  =====================================================
stream input or output             300 ps outside, the rest of the 740.7 ps period inside
AXI ports and irq                  740 ps outside of 1481.4 ps
scan ports in shift mode           4 ns outside of 10 ns
lane stage                         one period, every stage within 120 ps of the slowest
accumulate loop                    740.7 - 22 - 218 x 1.1 - 50 x 1.1 = 424 ps for the add
clk to axi_clk and back            one clk period
=================================  =====================================================

Setup uncertainty is 22 ps and hold uncertainty 8 ps, with 5% derates early
and late (10% on the SRAMs, whose Liberty is a typical view only). Figures
that depend on the SRAM timing are therefore estimates. SLVT cells are at
most 28% of all cells.

csie16
~~~~~~

csie16 has csie's pins, clocks, budgets, scan structure, register cloning
and subband SRAM columns. Its outline comes from its own first synthesis at
62% in the same way as csie's, and it is frozen with the RTL.

==================================  ====================
quantity                            value
==================================  ====================
synthesized cells                   84,429
standard cells with scan flops      13,943.7 um2
macros (16 x 234.08, 4 x 1,404.48)  9,363.2 um2
core area at 62%                    37,591.8 um2
core (565 rows x 4,566 sites)       246.564 x 152.550 um
die                                 250.884 x 156.870 um
==================================  ====================

The figures are those of run 19 (Layout runs).

Sixteen single strips do not fit the tap rule. In a lane field of about
180 um a strip is 22.4 um wide, and the row piece between two register-file
keep-outs is 22.4 - 8.36 - 4.32 = 9.7 um, which the tap step drops, so the
accumulate fences would have no rows. The lane register files therefore
stand in back-to-back pairs, four pairs in each half. Lane 2k is unmirrored
with its pins west, and lane 2k+1 is mirrored with its pins east (DEF N and
FN in the north half, FS and S in the south half). The two files of a pair
stand two sites apart, more than the largest track shift of a macro, so a
pair is one keep-out. Each lane's fence lies at its file's pin edge, west of
lane 2k and east of lane 2k+1, so the gap between two pairs holds two facing
fences.

====================================================  ==========
quantity                                              um
====================================================  ==========
core width                                            246.564
two subband columns and their channel on one side     41.54
one subband column on the other side                  16.72
halos of the subband keep-outs, 2 x 2.16              4.32
lane field between the subband keep-outs of a half    183.98
pair keep-out, 2 x 8.36 + 0.108 + 2 x 2.16            21.148
row piece at each end of a half (one fence of 8.1)    14.58
row piece between two pairs (two fences of 8.1)       23.41
pair pitch                                            44.56
====================================================  ==========

The end pieces are the shortest that the tap rule keeps (14 um) with
snapping to the site grid. The north band and south band keep csie's
24.84 um, and the register files of each half stand at its outer end, so the
centre between the two rows of files is 46.6 um high for the lane pipelines,
the broadcast register and the sequencer.

The power grid is csie's with the M8 and M9 mesh at 10.8 um (half csie's
pitch). In accumulate every register file is read and written every cycle,
so the block draws an estimated 214 mW there, against 168.5 mW for csie. The
project's drop script, given that power on run 19's placement (each register
file at 1.5 mW plus 7.26 mW of its Liberty power, 58 mW of standard cells
spread by area), reads 2.89% on VDD and 2.86% on VSS with csie's grid, 1.84%
and 1.91% with the mesh at 10.8 um, and 1.05% and 1.13% with M7 at 5.4 um as
well. M8 and M9 carry no signals, so the denser mesh costs no routing
tracks, and M7 is left at 10.8 um. The drop at the accumulate power of the
routed layout is given in run 20.

In csie16 the four subband SRAMs take their selects from registered state
flags rather than from the decoded occasion state. The sequencer keeps a
set of four flags for each SRAM (subband data, report, delay, accumulate),
loaded from the next state, so that each set equals the decoded state
register in every cycle. Each SRAM's chip enable, write enable, address and
write data are then an AND-OR of the three engines' outputs with its own
flags. Placement puts each set beside its SRAM, about 110 um from the
sequencer on the spine, where a decoded select had one cycle for the whole
distance and missed by 45.2 ps at global route (run 20). The parameter
SB_SELECT_REGISTERED of csie chooses this form. csie keeps it at 0, and its
synthesized netlist is unchanged. csie16's synthesis with the flags has
84,778 cells (run 21), against 84,429 when its outline was frozen.

csie16 holds spare gates for later metal-only fixes, placed after the first
global placement in every lane pair and unit region with at least 200
cells. A group holds a tie-low cell, which drives every input of the group,
a free tie-high cell, two INVx2, a BUFx2, two NAND2x1, two NOR2x1, an AND2x2,
an AOI22x1, an OAI22x1 and an XOR2x1, all in RVT, with their outputs open and
marked dont_touch. A region gets one group for every 1,300 cells, at least
one, at evenly spaced cells of the region in order of x. There are no spare
flops, because a flop outside the scan chains would break full scan. Run 19
placed 832 spare cells in 64 groups (0.98% of the cells).
