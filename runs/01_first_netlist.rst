First netlist through placement
===============================

The first synthesized netlist (82,485 cells, 15,346 registers) was taken through the floorplan and placement
scripts with the func constraints at the slow corner. The die came out at 245.538 x 153.360 um (552 rows of
4,467 sites) for 62.0% starting utilization. Placement met setup with ideal clocks and estimated wires.

=====================  ==========
figure                 value
=====================  ==========
WNS                    +25.3 ps
TNS                    0
hold WNS               +0.5 ps
placed utilization     64.1%
scan flops             15,346
registers cloned       647 (690 copies)
=====================  ==========

The floorplan check then failed on three lanes::

    FAIL macros: ... lane 5 pins face west, away from its accumulators (179.8, 104.6);
    lane 12 pins face west, away from its accumulators (148.6, 43.2); lane 13 pins face west, ...

The adders that drive the write data of lanes 5 and 13 sat mostly east of their SRAM (31 and 48 of 64 drivers),
and those of lane 12 were split evenly between both sides, so the read and write data wrapped around the macro.
Nothing in the placement ties a lane's adders to the west side of its SRAM, and the next strip's free rows are just
as close. The fix is a fence for the accumulate logic at the pin edge of each lane SRAM (run 02).

Two faults of the check itself showed on the same layout and were mended before run 02: keep-outs were clipped to
the die instead of the core, and the bracketed scan port names were read as patterns.

The constraints of that time stopped the router's SDC reader at ``set_timing_derate -cell_check 1.10``
(STA-0111, an early or late derate is required). This run used a scratch copy with ``-late``, and the
constraints were corrected before run 03.
