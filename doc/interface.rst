Porphyry-CSIE interface
=======================

This document gives everything that can be seen at the ports and registers of
``csie`` and ``csie16``. The function behind it is in the specification
(Porphyry-CSIE specification).

Macros
------

csie and csie16 are built from the same RTL and differ only in the lane
count. They have the same ports, register map, report words and resets. The
values below depend on the lane count.

==================================  ====================  ====================
quantity                            csie                  csie16
==================================  ====================  ====================
top module                          csie                  csie16
LANES                               12                    16
STATUS.LANES, STATUS after reset    12, 00000C00          16, 00001000
sustained element rate              32 beats in 176 clk   32 beats in 132 clk
                                    cycles                cycles
COV readback latency, LANES + 2     14 clk cycles         18 clk cycles
first beat that refuses a COV read  clk edge A + 2 or     clk edge A + 2 or
                                    earlier               earlier
273-PRB occasion, occasion_cycles   47,892 (release 1.2,  35,930 (run 19)
                                    run 18)
occasion_cycles goal                none                  at most 36,500
occasion_cycles x LANES goal        at most 584,000       at most 584,000
==================================  ====================  ====================

The readback latency is the time that a COV read spends on the lanes'
readback bus. The rest of its path, the crossing to the clk domain and back,
is the same in both. The first-beat boundary (Access rules) does not move
with the lane count, because the core state refuses or answers a read when
its request is issued to the readback bus. occasion_cycles is the figure of
the testbench's workload run.

Ports
-----

==================  ===  =====  ========  ===============================================
port                dir  width  clock     description
==================  ===  =====  ========  ===============================================
clk                 in   1                core clock, 740.7 ps
axi_clk             in   1                AXI clock, clk divided by two, rising edges
                                          aligned
rst_n               in   1      async     clk domain reset, active low
axi_rst_n           in   1      async     axi_clk domain reset, active low
elem_valid          in   1      clk       element beat valid
elem_ready          out  1      clk       element beat accepted when valid is also high
elem_data           in   128    clk       four antennas, antenna a: I [32a+15:32a],
                                          Q [32a+31:32a+16]
elem_last           in   1      clk       last beat of the occasion
rpt_valid           out  1      clk       report word valid
rpt_ready           in   1      clk       report word accepted when valid is also high
rpt_data            out  64     clk       report word
rpt_last            out  1      clk       last word of the report
s_axi_awaddr        in   14     axi_clk   write address (bits 1:0 ignored)
s_axi_awprot        in   3      axi_clk   ignored
s_axi_awvalid       in   1      axi_clk
s_axi_awready       out  1      axi_clk
s_axi_wdata         in   32     axi_clk
s_axi_wstrb         in   4      axi_clk   byte enables
s_axi_wvalid        in   1      axi_clk
s_axi_wready        out  1      axi_clk
s_axi_bresp         out  2      axi_clk   0 OKAY, 2 SLVERR
s_axi_bvalid        out  1      axi_clk
s_axi_bready        in   1      axi_clk
s_axi_araddr        in   14     axi_clk   read address (bits 1:0 ignored)
s_axi_arprot        in   3      axi_clk   ignored
s_axi_arvalid       in   1      axi_clk
s_axi_arready       out  1      axi_clk
s_axi_rdata         out  32     axi_clk
s_axi_rresp         out  2      axi_clk   0 OKAY, 2 SLVERR
s_axi_rvalid        out  1      axi_clk
s_axi_rready        in   1      axi_clk
irq                 out  1      axi_clk   IRQ_STATUS.done and CTRL.irq_enable
scan_en             in   1                scan shift enable, 0 in operation
scan_in             in   16               scan chain inputs
scan_out            out  16               scan chain outputs, 0 in the RTL
==================  ===  =====  ========  ===============================================

Both streams follow the valid/ready rule: a beat or word moves on a rising
clk edge where valid and ready are both high. A source may not withdraw
valid or change its data before the transfer. Stream inputs and outputs are
registered at the boundary. elem_ready comes from a two-entry skid buffer, so
it may fall while a beat is offered. rpt_ready drives the load enable of the
report output register directly, so every word moves exactly once and the
sink may hold rpt_ready low for any time.

Register map
------------

Addresses are byte addresses of 32-bit registers. A write honours the byte
enables. A write to a read-only or unmapped address has no effect and is
answered SLVERR. A read of an unmapped address returns 0 with SLVERR.

=======  ============  ======  ======  ========  ================================================
address  name          access  domain  reset     fields
=======  ============  ======  ======  ========  ================================================
0x0000   ID            RO      axi     43534945  identification
0x0004   CTRL          RW      axi     0         [0] enable, [1] irq_enable, [2] arm (write 1
                                                 to arm, reads 0)
0x0008   STATUS        RO      clk     00000C00  [2:0] state (0 idle, 1 accumulate, 2 beam,
                                       or        3 delay, 4 report), [3] ready, [4] cfg_error,
                                       00001000  [5] len_error, [6] armed, [15:8] LANES (12 in
                                                 csie and 16 in csie16, so STATUS reads 00000C00
                                                 or 00001000 after reset)
0x000C   IRQ_STATUS    RW1C    axi     0         [0] done
0x0010   PRB_START     RW      axi     0         [8:0]
0x0014   N_PRB         RW      axi     1         [8:0]
0x0018   SB_SIZE       RW      axi     0         [1:0] P = 4, 8, 16, 32
0x001C   SCALE         RW      axi     0         [3:0]
0x0020   PANEL         RW      axi     0         [1:0] (4,4), (8,2), (16,1)
0x0024   NUM_DELAYS    RW      axi     1         [2:0] M
0x0030   C_INIT0       RW      axi     0         [30:0] symbol 0
0x0034   C_INIT1       RW      axi     0         [30:0] symbol 1
0x0038   C_INIT2       RW      axi     0         [30:0] symbol 2
0x003C   C_INIT3       RW      axi     0         [30:0] symbol 3
0x0040   OCC_COUNT     RO      clk     0         [15:0] occasions completed, wraps
0x2000   COV           RO      clk     -         entry k at 0x2000 + 8k: I at +0, Q at +4,
 ..                                              k = 0..527 (up to 0x307C)
=======  ============  ======  ======  ========  ================================================

Unused bits read 0. A CTRL write with byte 0 enabled and bit 2 set arms the
block: in idle, when not armed and with the configuration in range, the
configuration registers are copied into the core and STATUS.armed is set.
The copy serves the next occasion, and its first accepted beat clears
STATUS.armed. An arm written in any other case has no effect beyond the
enable and irq_enable bits of the same write, and is answered OKAY. STATUS.ready is 1 in idle
when CTRL.enable is 1, the block is armed and the generators are positioned
from the copy. cfg_error is 1 while the written configuration is out of
range. len_error is described in the specification (Exceptional cases).

CTRL.enable lets an armed occasion start. In idle, a CTRL write that clears
enable lowers elem_ready on the third clk edge after the axi_clk edge that
accepts its address and data, one clk cycle before the write response is
offered. A write that sets it raises elem_ready with the same timing when the
block is armed and the generators are positioned. Clearing enable in idle
keeps the arm and the armed copy, so setting it again starts the same occasion
without a new arm. A beat accepted before elem_ready falls starts the
occasion. From its first accepted beat on, an occasion does not depend on
CTRL.enable: it takes every beat, sends its report and sets IRQ_STATUS.done
when enable is cleared, or cleared and set again, before it ends. The next
occasion needs a new arm in every case.

A typical occasion is programmed as follows: write the configuration
registers, write CTRL with enable and arm set, and wait for
IRQ_STATUS.done before the next arm.

Access rules
~~~~~~~~~~~~

The slave carries one transaction at a time.

==================================================  ==============================================
situation                                           outcome
==================================================  ==============================================
write address and data in different cycles          the write waits for both
write and read offered in the same cycle            the write is carried out first, so a read of
                                                    the same register returns the new value
read of STATUS, OCC_COUNT or COV                    crosses to the clk domain and back. With A the
                                                    clk edge of the address handshake, rvalid rises
                                                    on clk edge A + 4 for an axi_clk register or an
                                                    unmapped address, A + 6 for STATUS and
                                                    OCC_COUNT, A + 8 for a refused COV read and
                                                    A + LANES + 12 for an answered one (A + 24 in
                                                    csie, A + 28 in csie16). bvalid rises on the
                                                    fourth clk edge after the edge that accepts a
                                                    write
COV read in accumulate or beam                      SLVERR, data 0. The state is the one that the
                                                    read meets on the fourth clk edge after the
                                                    axi_clk edge A of its address handshake, so a
                                                    read is refused when the occasion's first beat
                                                    is accepted on clk edge A + 2 or earlier, in
                                                    csie and csie16 alike
COV read in idle, delay or report                   the entry's current value; a read accepted in
                                                    idle returns the previous occasion's entry when
                                                    the next first beat is accepted on clk edge
                                                    A + 3 or later, however close to the answer
configuration write after an arm or in an occasion  stored at once, used from the next arm
element beat offered before the arm                 not accepted; elem_ready is 0 until the arm is
                                                    taken and the generators are positioned
arm taken                                           STATUS.armed reads 1 by the time the write
                                                    response is given, and elem_ready rises within
                                                    PRB_START / 2 + 8 clk cycles of that response
                                                    when CTRL.enable is 1
arm written as the last report word is accepted     taken if the last report word is accepted on
                                                    or before the axi_clk edge W that accepts the
                                                    write; otherwise no effect. STATUS.armed
                                                    shows the outcome, and a
                                                    second arm is harmless, so software that arms
                                                    before IRQ_STATUS.done reads STATUS.armed and
                                                    arms again when it is 0
any clk-domain access while rst_n is asserted       SLVERR, data 0
clk-domain access pending when rst_n is asserted    SLVERR, never carried out
access in progress when axi_rst_n is asserted       a write accepted before the pin falls is
                                                    carried out, an arm included. A response not
                                                    raised by the first axi_clk edge after the
                                                    fall is never given. A request that has not
                                                    transferred has no effect
IRQ_STATUS write with bit 0 set                     clears done. A clear accepted on axi_clk edge
                                                    W keeps done for an occasion whose last
                                                    report word is accepted on clk edge W - 2 or
                                                    later, and clears it for one accepted on
                                                    W - 3 or earlier
==================================================  ==============================================

Report words
------------

An occasion sends 2 + 4M words. Unused bits are 0.

=====================  =============================================================
word                   contents
=====================  =============================================================
0 (header)             [7:0] beam 0, [15:8] beam 1, [23:16] beam 2, [31:24] beam 3,
                       [36:32] tau_0, [41:37] tau_1, [46:42] tau_2, [51:47] tau_3
                       (0 for j >= M), [54:52] M, [59:55] N_SB, [61:60] PANEL
1 (references)         [5a+4:5a] r_a, the index k of antenna a's reference
2 + aM + w             antenna a, w = 0..M-1: coefficient k = 8w + s in byte s,
                       [8s+2:8s] amplitude, [8s+6:8s+3] phase
=====================  =============================================================

Beam indices, delays and coefficient order are defined in the specification.
rpt_last is 1 on the last word only.

Resets
------

Both resets are asynchronous at the pin and active low. rst_n must stay low
for at least 16 clk cycles and axi_rst_n for at least 8 axi_clk cycles, with
the clocks running. Each synchronized reset is asserted on the second rising
edge of its clock after the pin falls and released on the second rising edge
after the pin rises, and its domain leaves reset on the edge after that.
While the synchronized reset is asserted, the handshake outputs of its domain
are low: elem_ready and rpt_valid for rst_n, and s_axi_awready,
s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid and irq for
axi_rst_n. They change on rising edges of their own clock only, never
between edges. A transfer can still complete on the first two rising edges
after the pin falls, and none completes from the third until the release.
The effect of each reset alone is in
the specification (Clocks and resets). The AXI ready outputs rise on the
third rising edge after the pin rises at the earliest, so the first AXI
transfer after axi_rst_n completes on the fourth rising edge of axi_clk or
later. After rst_n the block is not armed, so the first element beat is
accepted only after an arm. An access may start in the first cycle after its
reset ends.
