..
   ==========================================================================
   port_cts_01.rst
   Scan chains and clock tree of the port partition
   ==========================================================================

==============================================
port_cts_01: scan chains and the macro branch
==============================================

1 Run
=====

The placed partition (17,494 cells before scan stitching, 6,893 scan flops)
was stitched, given its clock tree and repaired. Every stage ran at four
threads. Stitching took 2 s, the tree and its repair 13 s. Figures are at
SS on placement parasitics unless marked FF.

2 Scan chains
=============

The flops of each clock were split into chains of equal length in bands
from south to north and ordered in serpentine strips four rows high. No
chain ends on a synchronizer's first stage. scan_en drives the 6,893 SE pins
and the 79 clock gates through a buffer tree with a fanout of 24 at most,
built by repair at this stage (445 buffers with the chain wires).
The chains are listed below with their polarity. A chain of odd length
inverts, since an SDFH flop has only QN.

========= ========== ======= ========
Chains    Clock      Flops   Inverts
========= ========== ======= ========
0         rx_clk     417     yes
1         rx_clk     418     no
2         core_clk   432     no
3, 4      core_clk   433     yes
5         core_clk   432     no
6 to 8    core_clk   433     yes
9         core_clk   432     no
10, 11    core_clk   433     yes
12        core_clk   432     no
13 to 15  core_clk   433     yes
========= ========== ======= ========

final.tcl traces every chain again through the repair buffers and fails on
a broken chain. On a copy of the routed database with one SI pin of chain 2
taken off its net, it stopped with ``chain from scan_in[2] reaches 0 scan
inputs after 100 flops``.

3 Macro branch
==============

The FIFO macros' clock pins (wclk on rx_clk, rclk on core_clk) were taken
off the tree before it was built and hung afterwards on a branch of their
own, aimed at 80 ps before the flops' mean arrival. Three arrangements were
tried before one reached the group's window of -80 +/- 20 ps. The first two
were placed on the previous netlist of the partition, the third on the
present one.

=========================================== ============ ============
Branch                                      core_clk     rx_clk
=========================================== ============ ============
one driver for the column, from clknet_0    +5.6 ps      +38.4 ps
a driver beside each pin, from clknet_0     -44.9 ps     -7.5 ps
driver at the port, rx tree one buffer late -60.7 ps     -90.5 ps
=========================================== ============ ============

A macro clock pin loads 25 fF, so a single driver at the middle of the
84 um column reached the far pins 120 ps after the near ones. With a driver
beside each pin the spread fell to 7 ps, but the wire from the root
buffer's net across to the column kept the pins within 45 ps of the flops.
The branch now starts at the port with a BUFx6f beside it, so that the
port's own wire to the root stays short, and drives the four pin buffers.
For core_clk that reaches -61 ps with the flops at 213 ps at most, against
the partition's 215 ps. For rx_clk even that branch was only 38 ps early, so
one BUFx2 was put between the port and the tree's root, which moves the rx
flops to 187 ps against 250 ps and the macros to 91 ps early.

4 Results
=========

The tree and the repair that followed gave the figures below.

===================================== ============ ============
Figure                                core_clk     rx_clk
===================================== ============ ============
insertion at the flops, min to max    201 to 213   185 to 190
skew at the flops                     11.6 ps      5.6 ps
macro pins' offset from the flops     -60.7 ps     -90.5 ps
===================================== ============ ============

After the SDC was read again with the tree built, setup repair and hold
repair to a margin of 10 ps left the slack below, with 0% SLVT.

====== ========== ========== ========
Corner Setup ps   TNS ps     Hold ps
====== ========== ========== ========
SS     +2.6       0.0        +27.2
FF     +162.9     0.0        +8.7
====== ========== ========== ========

Hold repair added 2,024 buffers, 3.6% of the cell area. Nearly all sit on
shift links (one flop's QN to the next one's SI), which need hold repair in
the functional mode too. The worst setup path ran from cfg_write through
the register bus decode to ``u_regs.class_map[4]`` (+2.6 ps), and the
routed figures are in port_route_01.

5 Not checked
=============

This run bounded the tree's skew with -max_skew 50 ps, an option of the
router that OpenROAD's clock_tree_synthesis lacks. On the present placement
the trees came out the same without it (core_clk 175.4 to 184.7 ps, rx_clk
136.8 to 142.1 ps, as the tree builder reports them), so the flow no longer
sets it. The branch figures here are estimates on placement parasitics;
the extracted ones are in port_route_01 and port_route_02.
