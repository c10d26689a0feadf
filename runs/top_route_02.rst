..
   ==========================================================================
   top_route_02.rst
   Top route markers, macro branch and routed hold repair
   ==========================================================================

==================================================
top_route_02: route markers and routed hold repair
==================================================

1 Run
=====

This run started from the clock tree and routed databases of top_route_01
and read the partition's views of 06:30, which were written after that
run. The tree and the placement are unchanged. Every stage ran at five
threads.

2 Markers at the descriptor queue
=================================

Of the 757 markers that the ECO's first route call left in top_route_01,
285 lie on M4 within 0.1 um of the west edge of
u_desc_queue.u_store.u_macro. They fall on 114 of its 210 signal pins,
and 102 of those pins lie level with, or within 24 nm above or below, one
of the macro's own M4 supply rails. In the fakeregfile_128x64 abstract
each signal pin spans x = 0 to 0.024 um and the rails start at
x = 0.048 um. The M4 shape of VIA45 is 0.046 um long, so a via centred on
such a pin reaches x = 0.035 um, 13 nm from the end of the rail, and a
wire that enters along M4 ends just as close. The markers' boxes span
exactly that gap:

.. code-block:: text

   violation type: Metal Spacing
      srcs: net:_11365_ inst:u_desc_queue.u_store.u_macro
      bbox = (181.4750, 228.8160) - (181.4880, 228.8640) on Layer M4

A halo or keep-out around the macro cannot clear these, since they come
from the abstract itself. The partition's fakeregfile_64x64 starts its rails
at x = 0.096 um and routes clean. The stream writes the SRAMs as empty
cells, so the rails are not in the GDS. The router still counts the
markers, and in top_route_01 the routed repair of the ECO stage changed
nothing on a route with this many:

.. code-block:: text

   [WARNING RCX-0943] The route is far from closing, so nothing is repaired on it.

A route option that keeps vias inside M4 pins was considered and not run,
because VIA45 does not fit inside a 0.024 um pin.

3 Centre capacity trial
=======================

The other markers lie mostly between x = 160 and 200 um, where the die's
centre line crosses the bank row gap and the gap under the header store
(M6 shorts at the bank edges, M4 and M2 line ends in the gaps). The global
route there had no overflow, so its capacity was cut to make it spread
those wires: 25% on M4 and M6 in two windows 40 um wide on the centre
line, 12 um above and below each gap, and 40% on M4 in the 2.16 um strip
in front of the queue's pins and 50% on M5 and M6 over the queue. The
global route results are compared below.

============================== ============== ==============
Global route                   top_route_01   capacity trial
============================== ============== ==============
overflow (M4 / M6), tracks     0 / 0          192 / 1,046
wire length (um)               1,887,606      1,953,390
setup at SS (ps)               -252.4         -411.6
failing setup endpoints        617            869
============================== ============== ==============

The overflow gathered at the window edges, at x = 160 and 190 um. M6 is
the only horizontal layer over the banks, and it has no spare tracks near
the centre, so wires cannot be pushed out of the windows. The run was
stopped at its first detailed iteration and the route script was left as
it was. Fewer wires through the centre have to come from the floorplan
(the pair columns, the row gaps or the M8 straps whose via stacks take
M6 tracks over the banks).

4 Macro branch
==============

The SRAM clock pins are scheduled 80 ps ahead of the top flops. The slack at the
macros' pins was measured on the routed layout of top_route_01 with its
extracted parasitics, and is listed below.

==================== ============== ============= ==============
Macros               input setup,   input hold,   output setup,
                     SS (ps)        FF (ps)       SS (ps)
==================== ============== ============= ==============
payload banks        -192.0         +5.2          -29.2
header store         +218.1         +6.0          +326.8
descriptor queue     -65.3          +27.8         +377.5
==================== ============== ============= ==============

At FF, 811 bank input pins have less than 80 ps of hold slack, and the
bank reads miss setup by 29.2 ps even with the early launch. Moving the
branch back to the flops' arrival would shift about 80 ps from each of
these onto the write setup. The offset therefore stays, and the writes
must get their margin from their own wires or logic.

5 Routed hold repair
====================

The ECO stage now repairs hold on the extracted parasitics of both
corners before its routed repair. The nets of every cell that the repair
adds, resizes or moves lose their wires, and an incremental global route
and a detailed route of 480 s at most wire them again.

.. code-block:: text

   [INFO RSZ-0046] Found 722 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -57.891 | -22082.285 | g_ingress\[1\].u_ingress.request_header\[379\]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 7588 hold buffers.
   eco: 12869 nets routed again after hold repair
   eco: 842 route markers left after hold repair, 124 s

The worst endpoints are shift links between two ingress units' request
registers, whose clock gates hang on different branches of the tree. The
repair took about ten buffers an endpoint on average.

6 Results
=========

The stage took 760 s, of which the hold repair and its route took 124 s
and the routed repair 495 s. The routed repair acted this time. Its round
of slew repair added 29,807 buffers, the route then left 138,747 more
violations, and the round was undone. The final layout is compared with
that of top_route_01 below, at the flow's own extraction.

============================== ============== ==============
Figure                         top_route_01   top_route_02
============================== ============== ==============
setup at SS (ps)               -192.0         -192.1
TNS at SS (ps)                 -10,617.6      -10,957.9
failing setup endpoints        280            282
hold at SS / FF (ps)           -45.4 / -57.8  +25.8 / +5.7
failing hold, SS / FF          246 / 609      0 / 0
route markers                  700            718
cells, no taps or fill         58,109         65,697
cell area (um2)                8,485.7        8,959.4
hold buffers                   7,064          14,652
hold buffer share of area      6.78%          11.71%
SLVT share                     7.19%          6.36%
wire length (um)               1,672,887      1,681,727
============================== ============== ==============

Hold now passes at both corners, but the hold buffers take 11.71% of the
cell area against the specification's 10% for the top. The shift links
should instead be kept within one clock gate's branch when the chains are
stitched. The worst setup path is still the bank write that the macros'
early clock costs. final.tcl traced all 24 chains (11,348 flops) through
the new buffers, and the stream wrote a GDS of 325 cells.

7 Not checked
=============

The sign-off command was not run on this layout. In top_route_01 it read
hold at FF 4.9 ps worse than the flow did, so the +5.7 ps here may not
hold there. The clock gate enables (-148.7 ps after the tree repair) were
not worked on, and the tree is unchanged. From the same routed database
the ECO's first route call left 757 markers in top_route_01 and 712 here,
so marker counts repeat only to within about 50. The slew report still
lists 224 pins over their limit, the worst at
g_ingress[2].u_ingress.header_beat0[137]$_DFF_P_/SI.
