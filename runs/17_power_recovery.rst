Run 17: release 1.2, power recovery
===================================

Release 1.2 gates the SRAM clocks and recovers standard-cell leakage on a new
layout of the corrected RTL, on the floorplan, pins and abstract of release
1.1. This record starts with the measurement on release 1.1 that the RTL
change rests on; the layout, sign-off and release figures follow below.

Part 1: measurement on release 1.1
----------------------------------

Everything in this part was measured on release 1.1 (commit 2796fd6): the
sign-off report of run 16, its routed netlist (``build/eco/final.v``) with the
layout flow's SPEF, and its RTL. The locked bench's workload run
(``+test=workload``, clk at 740.7 ps) is 143,300 clk cycles, 106,042 ns.

Sign-off power of run 16 (workload average, func mode, TT):

======================  ==========
figure                  mW
======================  ==========
power_mw                160.8
internal                115.9
switching               8.6
leakage                 2.27
clock                   5.84
sequential              9.86
combinational           6.79
macro (SRAMs)           138.3
workload_ns             106,042
======================  ==========

The 22.5 mW of standard cells in the sign-off's per-instance table, split by
``make power-groups-signoff`` (``scripts/power_groups.py``; the groups with
the SRAMs' Liberty power and the specified 34.0 mW add up to 160.806 mW, the
report's figure, and ``power-groups-selftest`` fails a table short of one
register file):

==============  =====  ==============================================
group           mW     cells
==============  =====  ==============================================
clock tree      5.62   clock buffers, balance buffers, memory clock
                       buffers
clock gates     0.21   ICG cells
registers       9.81   flops but the broadcast register, synchronizers
lanes           5.30   lane logic (``g_lane[*].u_lane``, accumulate)
broadcast       0.12   broadcast register and its clones
engines         1.21   despread, pilot, subband, sequencer, beam, delay,
                       quantizer
interface       0.01   AXI slave and register block
other           0.22   top-level logic, ties, port buffers, untraced
                       repair cells
SRAMs           104.3  Liberty power, plus 34.0 specified
==============  =====  ==============================================

SRAM clock pins against accesses, by occasion phase (``make
sram-clocks-rtl`` on the RTL of release 1.1, ``scripts/sram_clocks.py`` with
counters bound to every SRAM model; sums over the 12 register files, two
clock pins each, and the 4 subband RAMs; an access cycle is a clk cycle with
the SRAM's read or write enable, or its chip enable, at the edge):

==========  ======  ========  =========  =======  ======  =======  =======
phase       cycles  RF acc.   RF rises   wasted   RAM     RAM      wasted
                                                  acc.    rises
==========  ======  ========  =========  =======  ======  =======  =======
idle        13,949  0         334,776    100%     0       55,796   100%
accumulate  48,100  577,104   1,154,400  0.0%     16,896  192,400  91.2%
beam        16,019  272       384,456    99.9%    0       64,076   100%
delay       43,844  0         1,052,256  100%     21,024  175,376  88.0%
report      3,436   0         82,464     100%     256     13,744   98.1%
readback    17,952  1,056     430,848    99.5%    0       71,808   100%
total       143,300 578,432   3,439,200  66.4%    38,176  573,200  93.3%
==========  ======  ========  =========  =======  ======  =======  =======

Phases follow the occasion state; readback is the idle state with the
covariance readback path busy. The routed netlist of release 1.1 gave the
same totals but one access more per register file, a power-up cycle before
reset in the two-state run; the four-state simulator matched the RTL
exactly. The check fails on both, as it must on an ungated design.

Own power over two windows of the workload run (``make power-windows``:
the routed netlist in the simulator with a SAIF over the window, toggle
counts divided by the window's length, then OpenSTA's ``report_power`` at TT
with the layout flow's SPEF; SRAMs counted as the sign-off counts them,
Liberty power plus the specified figures). The whole run, measured the same
way, came to 160.82 mW against the sign-off's 160.81 mW.

- accumulate: from the first element beat accepted, 107.670 ns, to the last,
  35,547.750 ns (47,892 clk cycles);
- idle: the workload run has no stretch of 2,000 cycles without an occasion,
  a readback or AXI traffic, so the idle window is the covariance readback,
  from the address handshake of the first covariance read, 82,587.330 ns, to
  the data handshake of the last, 106,027.570 ns (31,676 cycles): the core
  idle, the element stream idle and one 32-bit AXI read every 30 cycles.

==============  ==========  ==========
group (mW)      accumulate  idle
==============  ==========  ==========
clock tree      7.94        4.04
clock gates     0.46        0.07
registers       17.22       4.05
lanes           15.61       0.07
broadcast       0.34        0.01
engines         2.09        0.09
interface       0.00        0.02
other           0.20        0.10
SRAM Liberty    105.07      103.75
SRAM specified  34.00       34.00
total           182.9       146.2
==============  ==========  ==========

Standard-cell leakage (``make leakage``: OpenSTA, the routed netlist, each
corner's Liberty in a session of its own, tie cells left out; the SRAMs'
single view adds 2.06 mW at both corners):

=================  ======  ======  ======  ======
corner             RVT     LVT     SLVT    all
=================  ======  ======  ======  ======
TT, 25 C           0.0044  0.0605  0.1199  0.1848
SS, 100 C          0.0611  0.5933  0.7288  1.3831
=================  ======  ======  ======  ======

Shares of the 96,900 standard cells: SLVT 14.6%, LVT 27.1%, RVT 58.2%.

What gating every access-free SRAM clock cycle would reach. A clock pin
charges 1.345 pJ on its rise and again on its fall, 2.69 pJ a cycle, whatever
the enables:

- whole run: 2,282,336 register-file rises x 2.69 pJ / 106,042 ns = 57.9 mW,
  and 535,024 RAM rises x 2.69 pJ / 106,042 ns = 13.6 mW; 160.8 - 71.5 =
  89.3 mW;
- accumulate (48,100 cycles, 35,628 ns): 192 register-file rises, 0.01 mW,
  and 175,504 RAM rises, 13.3 mW; 182.9 - 13.3 = 169.7 mW, since every lane
  reads and writes its register file in every accumulate cycle;
- idle (idle and readback phases, 31,901 cycles, 23,629 ns): 891,116 rises,
  101.4 mW; 146.2 - 101.4 = 44.8 mW, 69% below.

The gates add their own power, which these figures leave out. So the
workload figure has room under the 145.0 mW target, the accumulate figure
only about 1 mW beyond the 12 mW asked for, and the idle figure about 9
points beyond the 60% asked for. The other logic that toggles without use
is small against this: outside accumulate the lanes draw 0.07 mW and the
broadcast register 0.01 mW in the idle window, the engines 2.1 mW in
accumulate, and the AXI side 0.02 mW, and the lane pipeline registers and
the broadcast register are already behind clock gates. No further gate was
added: the largest of these, the engines in accumulate, would save at most
2.1 mW minus the gates' own power.

Part 2: the layout of release 1.2 and its sign-off
--------------------------------------------------

RTL change: commit 5a8e2a1. Layout: a new implementation of the corrected
RTL (78,777 synthesized cells) on the floorplan of release 1.1; the abstract
and pin file came out byte-identical and pass ``rebuilt``. The tree stage
puts each SRAM's gate (ICGx8DC_ASAP7_75t_L) in the place of a leaf buffer,
fed from the input net of the nearest leaf; hold into the register files'
write data is padded on the product branch (860 pads after the tree, 7 at
global route, 6 in the ECO stage), and the stage summaries count 0 repair
buffers in the accumulate loops. A leakage-recovery stage
(``flow/recover_leakage.tcl``) swapped 12,608 cells in place (3,727 SLVT to
LVT, 6,841 LVT to RVT, 2,040 SLVT to RVT) with a 10 ps setup margin at SS;
SLVT fell from 9.2% to 3.3% of the standard cells and the timer's SS leakage
from 1.129 to 0.816 mW. A first try with a 5 ps margin left +2.7 ps at SS in
the sign-off's timing, so the margin was raised.

Run 17 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
16b695e with an empty build folder beside the locked limits: ``SIGNOFF PASS
csie: 29 passed`` and every own check passed, 3,571 s. The release run
``signoff run signoff/csie.toml --release -j 8`` on the same build ended
``SIGNOFF PASS csie: 30 passed; not applicable: frozen, antenna, levels,
faults`` after 2,414 s.

=====================================  ==============  ==============
figure                                 release 1.1     release 1.2
=====================================  ==============  ==============
power_mw, workload at TT (sign-off)    160.8           88.5
  internal / switching / leakage       115.9/8.6/2.27  44.2/8.2/2.16
  SRAMs (macro)                        138.3           66.8
own accumulate window                  182.9           168.5 (-14.4)
own idle window                        146.2           44.2 (-69.8%)
  standard cells, accumulate / idle    43.9 / 8.4     42.8 / 7.9
  SRAM Liberty, accumulate / idle      105.1 / 103.8  91.8 / 2.3
leakage, standard cells, TT            0.1848          0.0904 (-51%)
leakage, standard cells, SS 100 C      1.3831          0.8171 (-41%)
SLVT / LVT / RVT share                 14.6/27.1/58.2  3.3/27.8/68.9
SRAM clock rises without access        2,817,360       0
setup, func, SS / TT / FF (ps)         +7.0/+120/+162  +5.4/+118/+174
hold, func, SS / FF (ps)               +9.5 / +3.43    +21.4 / +2.82
mean clk arrival SS / FF (ps)          268.7 / 171.0   263.9 / 166.7
mean axi_clk arrival SS / FF (ps)      265.2 / 162.1   263.9 / 162.1
model clk insertion SS (ps)            226.5 to 281.3  226.1 to 298.1
model clk insertion FF (ps)            144.4 to 178.8  144.0 to 180.4
model axi_clk insertion SS (ps)        240.3 to 253.8  232.8 to 247.8
model axi_clk insertion FF (ps)        149.6 to 157.6  146.1 to 156.7
clock slew at TT (ps)                  27.8            26.4
static drop VDD / VSS (sign-off)       2.13% / 2.29%   1.37% / 1.38%
synthesized cells                      79,124          78,777
signal wire (um)                       885,464         859,610
coverage lines / branches              99.3% / 98.5%   99.3% / 98.5%
mutants                                29/30, 20/20    29/30, 20/20
=====================================  ==============  ==============

Own figures: ``make power-windows``, ``make leakage`` and ``make
sram-clocks`` on ``build/pnr`` of the working build, which equals run 17's
(the clone rebuilt byte-identical views). SRAM clock pins
(``sram-clock-timing``): register-file pins 262 to 283 ps at SS with 62 to
64 ps slew, 151 to 165 ps at FF with about 31 ps; rclk and wclk of each
register file within 0.6 ps; every gate enable meets setup by 70 ps or more
and hold by 84 ps or more at SS and FF. The gating mutants (8, in
``tests/power/gate_mutants``) are all caught, 4 by the bench and 4 by the
SRAM clock-pin check; the sign-off's own draw held no gating mutant.

Not met or not done:

- The timing model's latest clk insertion at SS rose by 16.9 ps (281.3 to
  298.1 ps), over the 10 ps asked for; the mean arrivals moved by at most
  4.8 ps, and the latest register in the timer is the same as in release
  1.1 within 0.3 ps, so the cause in the model was not found. One attempt.
- The static drop at the accumulate power was not computed; the sign-off's
  drop is at the workload average.
- No spare cells were added.
- The idle window has AXI reads in it (see part 1).
