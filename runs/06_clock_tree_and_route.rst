Runs 06 to 09: clock trees, routing and the first layout stream
================================================================

These runs took the placed layout of run 04 (16 lanes, 84,527 cells) through the stages after placement: ``make cts
global-route route eco finish gds``. Run 06 used that placement as it stands. Runs 07 to 09 used copies of it in a
scratch build, and runs 08 and 09 a scratch floorplan whose memories were moved onto the routing tracks, as the
floorplan script now does. None of them is the 12-lane netlist of run 05, which run 11 took to the end. Timing is
func mode with ``constraints/flow_pnr.sdc`` (scan_en free) at the SS and FF corners, estimated wires up to global
routing and extracted wires (the platform's RC rules, through a SPEF) after detailed routing.

Clock trees
-----------

Run 06 built both trees in one call and hung each memory clock pin on the nearest leaf net. Two faults showed.
The axi_clk tree (305 sinks, three levels) arrived 165 ps before the clk tree (17,708 sinks, eight levels), so
every crossing between them asked for hold buffers. A memory clock pin also loads a leaf net like a dozen
registers (25 fF), and the leaf that took three memories was 160 fF with a 160 ps slew, which clocked those
memories up to 110 ps after their registers::

    clk    rise  262.8  min at g_lane[5].u_lane.real_product_q[11]$_DFF_P_/CLK
                 422.7  max at g_lane[5].u_acc_ram.g_shallow.u_ram/rclk

Run 07 gives each memory a copy of its nearest leaf buffer, fed from the same net, and holds the earlier tree back
by buffers at its root until the mean register arrivals at SS agree within 6 ps. Eleven buffers were needed.

===========================  ==================  ==================
figure                       run 06              run 07
===========================  ==================  ==================
mean arrival clk, SS / FF    294.0 / 183.5 ps    294.2 / 183.6 ps
mean arrival axi_clk         129.1 / 73.5 ps     295.4 / 177.2 ps
memory pin, worst arrival    422.7 ps            with its registers
hold buffers at the tree     12,100              8,524
setup WNS after repair, SS   -15.1 ps            -6.8 ps
hold WNS after repair        -63.1 ps            -10.7 ps (FF)
===========================  ==================  ==================

Most remaining hold buffers sit on the scan shift paths (QN straight into SI) and on the lane memory write data,
whose hold time in the typical view is 55 ps with the 10% derate.

Routing
-------

Run 07 stopped in detailed routing::

    [ERROR DRT-0073] No access point for g_lane\[15\].u_acc_ram.g_shallow.u_ram/rdata_out[0] (fakeregfile_64x64).
    2732 pins have none ... 2732 pins of blocks lie on no track of their layer

The memories are placed on the row grid (0.27 um), so their 24 nm M4 pins lie off the 48 nm M4 tracks (16 nm off
for the lane memories). Run 08 moved each memory by less than one track pitch so that its first pin lies on the
tracks of its layer and of the layer above, and every pin then had access. Global routing of run 08 ended with
2,300 tracks over the adjusted capacity, all on edges with free tracks, and 1.7% of the die above 100%.

Detailed routing left 2,663 markers, and 2,720 after the ECO. About 2,560 of them lie in the two pin rows of the
subband memories (y near 19 um and 138 um), mostly M4 shorts and spacing to the memory's own supply stripes::

    violation type: Short       srcs: net:VDD net:net8870    on Layer M4
    violation type: Corner Spacing   srcs: net:_5633_ net:VSS   on Layer M4

These memories are turned by 90 degrees, so their M4 pins, 48 nm from the memory's M4 supply stripes, must be left
on M4 against its preferred direction. The lane memories, which are not turned, routed without a marker.

Timing after routing
--------------------

=============================  ==========  ==========  ==========
run 08                         global      routed      after ECO
=============================  ==========  ==========  ==========
setup WNS, SS                  +2.2 ps     -3.1 ps     -0.7 ps
setup TNS, SS                  0           -3.1 ps     -0.7 ps
hold WNS, SS                   +15.6 ps    +15.4 ps    +25.0 ps
hold WNS, FF                   +3.3 ps     -1.9 ps     +4.1 ps
router markers                             2,663       2,720
signal wire                    1,188,958   954,342     955,436 um
=============================  ==========  ==========  ==========

The global column is on wires estimated from the global routes, the others on extracted wires. After the ECO the
trees stayed balanced on extracted wires: clk 291.9 and axi_clk 297.3 ps at SS, 180.0 and 180.2 ps at FF.
Utilization rose from 64.2% placed to 67.6%.

Runtime on 8 threads was 64 s for the trees and their repair, 16 s for global routing and repair, 62 s for
detailed routing, 20 to 52 s for the ECO, 10 s to fill and write the final views and 21 s for the stream.

Run 09
------

Run 09 repeated run 08 with three changes. The tree stage puts a buffer at every switching port and the repairs keep
them, because sign-off's electrical check of run 08 failed on 41 inputs that reached logic directly. The ECO aims at
4 ps of hold and 2 ps of setup slack. Vias were allowed inside the M4 pins of the turned memories, which left the
markers there as they were (2,631 of 2,742).

=============================  ================  ================
run 09                         routed            after ECO
=============================  ================  ================
setup WNS, SS                  +7.8 ps           +7.3 ps
hold WNS, SS / FF              +19.8 / +5.6 ps   +22.5 / +7.2 ps
router markers                 2,629             2,742
=============================  ================  ================

``signoff run --only slack,electrical`` on the layout of run 09 passed both checks, with 11.9 ps of setup and
4.6 ps of hold slack over the func and shift modes at SS, TT and FF. On run 08 it had passed slack (1.6 and 0.1 ps)
and failed electrical on the port buffers only.

Open items
----------

- The turned subband memories keep about 2,600 router markers at their pin rows. The floorplan now places them
  unturned (run 10).
- Figures of these stages taken before the SPEF was read back were on unextracted wires and are not used here.
