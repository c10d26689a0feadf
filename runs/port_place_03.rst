..
   ==========================================================================
   port_place_03.rst
   Link pin arrangement of the port partition
   ==========================================================================

========================================
port_place_03: link pins and placement
========================================

1 Comparison
============

With lnk_ready late in the cycle, the link pins could stand as one block at
the middle of the east edge, keeping the link registers and the lnk_ready
tree compact, or in four 64-bit slices level with the FIFO macros, so that
each slice of the beat runs straight across. Both were placed from one
copy of the third netlist (16,404 cells), with the same settings
otherwise.

=================== ========== ======== =============================
Link pins           Setup ps   Failing  Die above 100% of routing
=================== ========== ======== =============================
one block, middle   -13.4      1        1.7%
slices by macro     +42.1      0        3.2%
=================== ========== ======== =============================

The block lengthened the beat data's path from the column to the link
registers more than it saved on lnk_ready, so the slices were kept.
Neither arrangement overflowed in global routing.

2 Placement
===========

The outline is a die of 63.99 x 127.98 um and a core of 61.83 x 125.82 um.
The netlist's 3,073.4 um2 of cells and 936.3 um2 of macros fill 52.9% of
the core with the estimated taps. After the scan swap (6,540 flops, 205
tie cells) and placement repair, cells, taps and macros fill 59.7%.

The four fakeregfile_64x64 macros stand abutted at a pitch of 28.08 um in
one column from y = 8.64 um, 8.208 um from the west edge, mirrored (MY) so
that their pins face east. 13 bands of 52 M6 tracks (34.4% of the tracks
over the core) lie between the 14 M6 strap pairs.

The placed timing for each clock is given below.

========== ========== ========== ========== ========
Clock      Setup ps   TNS ps     Hold ps    Failing
========== ========== ========== ========== ========
core_clk   +42.1      0.0        +19.9      0
rx_clk     +501.8     0.0        -4.6       0
========== ========== ========== ========== ========

The worst paths start at lnk_ready (533.3 ps of input delay, then nine
cells to u_link.queue_count[2], +42.1 ps, and to queue_count[1], +50.6 ps),
then a 32-bit counter (u_regs.trims[0] to trims[31]). With the parasitics
of the global route, core_clk's worst slack is +44.3 ps. Hold is judged
after the clock tree.

Global routing ended with no overflow. Use is 24% on M3, M4 and M6 and 19%
on M5. The tightest area lies at the west edge of the macro column (8.0,
18.2 um), where the MAC bus climbs from its M4 pins to M6 to cross the
column, at 121% of the capacity of detailed routing by the router's
estimate, and 3.2% of the die is above that capacity. The congestion heat map was not drawn, because OpenROAD fills
it only in an interactive session. The layout picture shows an even spread
of cells east of the column and in the west strip.

The run is repeatable: a second run gave a DEF identical to the first.
Floorplan, placement, both timing views, the abstract, the picture and the
target check take about 12 s in all on 6 threads. signoff's early run on
this DEF passed lock, placement (taps), constrained, exceptions and sdc.
