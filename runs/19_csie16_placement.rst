Run 19: csie16, RTL, first synthesis and placement
===================================================

csie16 is csie's RTL at 16 lanes under the top ``csie16`` (instance
``u_csie``), built by the same flow from its own settings
(``flow/settings_csie16.tcl``, ``make csie16-TARGET``). This run covers its
bench, its first synthesis, the outline derived from it, the paired
floorplan and the first placement. Figures were read on the working tree of
commits ee2f15c (RTL and bench) and 40f6728 (flow).

RTL and bench
-------------

``signoff run signoff/csie16.toml --only lock,design,bench,coverage,mutants``
ran on the RTL of commit ee2f15c, with the testbench changed only by the
define that chooses csie16 as dut::

    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    figures: bench_lanes=16 bench_occasion_cycles=35930

Coverage is 99.26% of lines and 98.52% of branches, as for csie. The
mutant scores are 29 of 30 and 15 of 20, both above their bars; csie has
29 of 30 and 20 of 20 (run 18). The mutants are drawn anew for csie16, so
the survivors differ from csie's. They are listed as misses under csie16 in
the README, since the testbench stays unchanged for this run:
``csie_quant.sv`` line 78 (subband read enable held high in report),
``csie_regs.sv`` lines 153 and 350, ``csie_despread.sv`` line 185 (two
mutants) and ``csie_delay.sv`` line 636.

Outline
-------

The first synthesis gave 84,429 cells (17,504 flops, 20 macros). With scan
flops the standard cells take 13,943.7 um2 and the macros 9,363.2 um2, so
62% asks for a core of 37,591.8 um2: 565 rows by 4,566 sites (246.564 x
152.550 um) and a die of 250.884 x 156.870 um. The rows and sites are
frozen in csie16's settings.

Floorplan
---------

``flow/lane_pairs.tcl`` places the register files in back-to-back pairs,
and the macro stage reports::

    macros: north half, row pieces 14.58 um at the ends and 23.41 um between pairs
    macros: south half, row pieces 14.58 um at the ends and 23.41 um between pairs
    macros: 4 subband and 16 lane memories placed
    macros: 16 accumulator fences

Every fence got rows: global placement reports each of the 16 regions at
24.6% to 25.4% utilization. 1,124 tap cells and 2,110 end caps were
inserted. The stage stops if the memories or fences it finds differ from the
lane count, so a name that no longer matches its pattern cannot leave a
macro without fences.

Grid
----

The project's drop script was given the estimated accumulate power of 214
mW on this placement (each register file 8.76 mW, 58 mW of standard cells
spread by area) with the grid rebuilt in a scratch session:

===================================  =======  =======
grid                                 VDD      VSS
===================================  =======  =======
csie's (M8 and M9 at 21.6 um)        2.89%    2.86%
M8 and M9 at 10.8 um (kept)          1.84%    1.91%
M8, M9 at 10.8 um and M7 at 5.4 um   1.05%    1.13%
===================================  =======  =======

The worst node is a lane register file's supply pin. The denser mesh uses
only M8 and M9, which carry no signals, so it was kept, and M7 stays at
csie's pitch.

Placement
---------

After global placement the clone stage copied 657 of the 705 broadcast and
sequencer registers (662 copies) and the scan stage stitched 302 axi_clk
flops and 17,860 clk flops into 16 chains. The spare gates
(``flow/spares.tcl``) then went into each lane pair and unit region::

    spares: 832 cells in 64 groups, 0.98% of 85089 cells

The sequencer (285 cells) got one group, and the two synchronizer regions
none. Slack at SS in func mode with ideal clocks and estimated wires:

=========================  ========  =======  ========  ===========
placement                  setup     tns      hold      utilization
=========================  ========  =======  ========  ===========
without spares, csie grid  +25.9 ps  0.0      -7.3 ps   not read
with spare gates (kept)    +25.0 ps  0.0      -7.8 ps   65%
=========================  ========  =======  ========  ===========

The worst lane stage is stage 4 (+30.5 ps in lane 12), and the worst path
is in the quantizer. Hold is repaired after the tree. The placed picture is
``csie16_placed.png``.

Not checked in this run: the floorplan check with its mutants on this
placement, which needs the paired arrangement in the check (run 20).
