..
   ==========================================================================
   top_cts_01.rst
   Top scan chains, clock tree and macro group
   ==========================================================================

============================================
top_cts_01: top chains and the clock tree
============================================

1 Run
=====

The top was taken from its global-routed placement through scan
stitching and the clock tree with its repair. Every stage ran at five
threads. Stitching took 6 s, the tree and its repair 44 s. Figures are at
SS on placement parasitics unless marked FF.

Every partition pin first fell between two of the top's M4 or M5 tracks,
and the detailed router stopped on the first of 1,378 pins without access
(DRT-0073). The partition's pins lie on its own tracks, so the floorplan
now puts each R0 partition origin on the macro grid (0.432 x 2.16 um). The
west partitions moved to x = 5.616 um and the upper ones to y = 144.72 um,
which leaves the middle and north channels at 7.56 um. Placement and the
global route were run again on that floorplan, with the partition views
of 05:51.

2 Scan chains
=============

The 11,348 scan flops of the top are all on core_clk. They were split into
24 chains (ports 64 to 87) in bands from south to north and stitched in
serpentine strips four rows high. The reset synchronizer stays off the
chains, and no chain ends on a synchronizer's first stage. The chains are
listed below.

========= ========== ======= ========
Chains    Clock      Flops   Inverts
========= ========== ======= ========
64, 70    core_clk   472     no
76, 82    core_clk   472     no
others    core_clk   473     yes
========= ========== ======= ========

scan_en drives the SE pins through a buffer at its port and a tree that
repair built by load and slew (fanout 67 at most). A first run gave every
net the partition's fanout limit of 24 for that repair, and the payload
read selects became chains of BUFx2 cells: the stitched netlist then
missed setup by 293.4 ps, against 4.2 ps with the limit left off. The
shift check passed on the stitched and on the final netlist:

.. code-block:: text

   SCAN-SHIFT PASS: 88 chains

That check reads the kit's RVT and LVT models only, and the top's
netlist also holds SLVT cells, so it was run with the SLVT Liberty added
to CHECKS_LIBS on the command line. As committed, ``make scan-shift-top``
stops on the missing SLVT models.

3 Tree
======

The tree starts at the core clock mux and was built with a skew bound of
60 ps. The partitions' core_clk pins are sinks whose latency comes from
their routed views, so from this stage on the flow reads the views with
their clock-tree-path arcs. The 22 clock pins of the top's 21 SRAMs were
taken off the mux net before the tree was built. They were hung afterwards
on a branch of their own: a BUFx6f beside each pin, a BUFx12f for each
quarter of the macro area, a trunk buffer at its middle and a tap buffer
beside the chosen tree net. The tap net was chosen again with the branch
delay that was measured, until it repeated.

The results after repair are given below. The partitions' flops are
estimated as their pin arrival plus the view's latency (184 to 216 ps).

================================== ============ ============
Group                              min to max   mean
================================== ============ ============
top flops                          396 to 425   410.1
partition core_clk pins            240 to 245   242.5
partition flops, estimate          424 to 461
macro clock pins                   315 to 327   320.4
macro offset from the top flops                 -89.7
================================== ============ ============

Insertion at the partition flops stays under the specification's 595 ps
and the estimated skew through the hierarchy is about 65 ps. The tap nets
nearest the aim gave offsets of -97.7, -57.9 and -47.5 ps, so the group
landed 9.7 ps beyond the aim of -80 ps and its 10 ps window. The FF
offset was not measured in this stage.

4 Repair
========

The first setup repair sized every cell of the design together. It added
34,188 buffers for 28 failing endpoints and the later global route
overflowed, so setup repair now changes only the cells of failing paths.
Hold repair first took 11,601 buffers (10.7% of the cell area). With the
kit's HB delay cells freed for hold repair alone, the same placement took
6,439, and the present one 7,035.

==================== ============ ============ ============
Figure               before tree  after repair FF
==================== ============ ============ ============
setup (ps)           -4.2         -148.7       +194.3
failing endpoints    1            28           0
hold (ps)            -90.7        +16.8        +8.6
cells, no taps       50,603       58,109
hold buffer area     0%           6.78%
SLVT share                        7.19%
==================== ============ ============ ============

The setup misses that remain after the tree are gating checks and port
paths, which the repair limited to failing cells did not mend:

.. code-block:: text

   u_grant.fifo_head[15]          g_ingress[1].u_ingress.u_skid_gate.u_icg   -148.7
   u_grant.fifo_head[15]          g_ingress[1].u_ingress.u_link_gate.u_icg   -101.0
   u_config.operation[4]          u_port3                                     -75.1
   u_egress.fab_tx_data[182]      fab_tx_data[182]                            -64.5

A clock gate's enable is checked against its own clock pin, which the tree
puts early, so these paths lose most of the gate's share of the insertion.
