..
   ==========================================================================
   top_route_03.rst
   Top scan chains ordered by clock gate
   ==========================================================================

==============================================
top_route_03: scan chains by clock gate group
==============================================

1 Run
=====

Stitching now groups the top's 11,348 scan flops by the cell that drives
their clock pin (16 ingress clock gates and the core clock mux), orders
each group in serpentine strips, and orders the groups by their centres
(flow/common/gated_chains.tcl). A thinly spread group gets strips as high
as the mean spacing of its flops. The 24 chains of 472 or 473 flops on
ports 64 to 87 are cut from that order. The tree, route, ECO and final
stages were run again at five threads on six cores, with the partition's
views of 06:30.

2 Chains and tree
=================

Shift links that cross from one gate group to another fell from 4,982 to
16 of 11,324 at stitching, and links between different leaf nets after
the tree from 6,782 to 3,899. The shift wires grew from 56,787 to
66,683 um. The tree builder then copied four clock gates (CTS-0908) and
the top flops came 23 ps earlier. The macro branch found no tap early
enough and left the SRAM clock pins 27.9 ps after the top flops, against
-89.7 ps in top_route_02 and the schedule's -80 ps. The tree stage with
the old chains and the same views gave -88.8 ps, so the change comes from
the chains.

3 Results
=========

Hold buffers whose first load is an SI pin fell from 7,190 to 245.
Those whose first load is a logic gate or a macro pin rose from 204 to
5,863. The macros' late clock is the likely cause, which was not traced
path by path. The final layouts are compared below at the flow's extraction.

============================== ============== ==============
Figure                         top_route_02   top_route_03
============================== ============== ==============
setup at SS (ps)               -192.1         -109.0
TNS at SS (ps)                 -10,957.9      -5,091.1
failing setup endpoints        282            171
hold at SS / FF (ps)           +25.8 / +5.7   +24.0 / +9.9
route markers                  718            685
cells, no taps or fill         65,697         63,958
cell area (um2)                8,959.4        8,921.3
hold buffers                   14,652         12,915
hold buffer share of area      11.71%         11.33%
slew violations listed         226            187
============================== ============== ==============

``make scan-shift-top`` passed on the final netlist:

.. code-block:: text

   scan-shift: 11348 of 11348 scan flops of igb_top on the traced chains
   SCAN-SHIFT PASS: 88 chains

4 Open
======

The share is still above the specification's 10%. The macro branch must
be brought back to -80 ps on this tree before the macro input buffers
fall. The sign-off command was not run on this layout.
