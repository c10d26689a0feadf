..
   ==========================================================================
   port_route_02.rst
   Shift hold, macro straps and macro branch of the port partition
   ==========================================================================

===================================================
port_route_02: shift hold, macro straps and branch
===================================================

1 Run
=====

Three changes followed the first sign-off of port_route_01 and a fourth
followed the first sign-off of this run. The flow was run again with all
four. The stages from scan stitching on ran at four threads, and the whole
flow from the floorplan to the GDS and the views takes under two minutes.

The earlier layouts had been built on a placement run at four threads,
because the stages' thread count was passed on by make to the placement
that they rebuilt. The count is now private to each stage, so the
placement keeps the project's six threads, as in CI, and the present
layout stands on that placement. Figures marked "first" come from the
four-thread placement.

2 Hold in the shift mode
========================

The ECO now runs one session a mode, shift first, on extracted parasitics,
and repairs only where an endpoint has less than 0 ps of setup or 5 ps of
hold. On the first placement eight endpoints on the rx to core Gray
pointers missed in the shift mode at FF, and the session added 435 hold
buffers and routed 892 nets again without a violation.

===================== ============= ============ ============== =============
Shift hold at FF      First, before First, after Present, before Present, after
===================== ============= ============ ============== =============
worst slack           -3.9 ps       +10.9 ps     +3.9 ps        +11.5 ps
endpoints under 5 ps  8             0            1              0
===================== ============= ============ ============== =============

On the present layout the shift session added 430 hold buffers and routed
876 nets again, and the functional session found nothing under its
margins. The repair runs on the ECO's incremental global routes, where more
endpoints look short than on the extracted wires, so it pads more than the
endpoints that missed. The 8% budget allows it.

3 Straps over the macros
========================

Sign-off feeds each FIFO macro's 3 mW into its M4 rails at one point near
the macro's centre. Most of the 4.7 mV lay in the few M4 to M5 vias and
the M5 straps next to that point. The straps over the macros were brought
from the core's 2.16 um pitch to 1.08 um, which doubles those vias. The
layout was checked on a copy by a sign-off run of the ir check alone, then
adopted.

=================== ============ ============ ========== ============
Strap pitch         VDD drop     VSS drop     Overflow   DRC markers
=================== ============ ============ ========== ============
2.16 um             0.68%        0.70%        0          0
1.08 um             0.40%        0.44%        0          0
=================== ============ ============ ========== ============

4 Macro branch
==============

In the branch of port_cts_01 the delay buffers stood between the driver at
the source and the long wire to the column, so a BUFx2 drove that wire
whenever the branch had a delay buffer, and each added buffer cost about
50 ps. The driver now drives the wire, with the delay buffers ahead of it.
The offsets on extracted parasitics are compared below, against -80 ps at
SS and -45 ps at FF.

=============== ========= ========= ========= ========= ========= =========
Offset          First SS  Fixed SS  Present   First FF  Fixed FF  Present
                                    SS                            FF
=============== ========= ========= ========= ========= ========= =========
core_clk pins   -62.1 ps  -86.0 ps  -65.8 ps  -40.5 ps  -51.8 ps  -40.6 ps
rx_clk pins     -81.5 ps  -81.0 ps  -81.3 ps  -47.6 ps  -47.6 ps  -46.8 ps
port_macros     -71.8 ps  -83.5 ps  -73.5 ps  -44.0 ps  -49.7 ps  -43.7 ps
=============== ========= ========= ========= ========= ========= =========

On the present placement the core_clk tree is 18 ps faster, and even the
branch straight from the port, with no delay buffer, reaches the rclk pins
only 66 ps ahead of the flops. Delaying the core_clk tree to widen that
would take it past its 215 ps budget. The rx_clk tree waits one BUFx2 behind
its port, as before. A BUFx12f SLVT driver was tried on the first
placement: it gave -76.9 ps at SS and -40.2 ps at FF for the group, but
14.7 ps of setup against 31.5 ps, and it was not kept.

5 Shift enable
==============

The first whole sign-off of the present placement passed, but the scan_en
port drove 31 pins and two buffers directly (a fanout of 33), since the
stitching had hung the SE pins below one of the buffers that it found on
the port net. The stitching now puts a port buffer of its own on scan_en
first and hangs every SE pin and clock gate below it. Repair then built a
tree of seven levels below that buffer, with a fanout of 24 at most.

6 Results
=========

The present layout's timing on extracted parasitics is given below. The
tightest setup paths run from lnk_ready to the enables of the link's clock
gates (``u_link.u_out_gate``, +24.8 ps).

====== ========== ========== ========
Corner Setup ps   TNS ps     Hold ps
====== ========== ========== ========
SS     +24.8      0.0        +32.8
FF     +170.3     0.0        +10.0
====== ========== ========== ========

scripts/clock_report.tcl read the final database at each corner and
passed, with the figures below.

================================ ============ ============ ============
Figure                           SS           FF           Limit
================================ ============ ============ ============
core_clk insertion, min to max   181 to 193   101 to 114   215 ps
rx_clk insertion, min to max     174 to 181   95 to 102    250 ps
core_clk skew                    12.4 ps      12.3 ps      80 ps
rx_clk skew                      7.2 ps       7.4 ps       80 ps
port_macros offset               -73.5 ps     -43.7 ps     target +/- 20
hold buffers, share of area      6.01%        6.01%        8%
SLVT share of cells              0%           0%           25%
================================ ============ ============ ============

On a copy of its limits with a skew bound of 5 ps the script listed both
clocks' skew as missed and exited with status 1.

The layout holds 23,562 cells (4,262.9 um2). Global routing ended with no
overflow (the tightest area, at the column's west edge, at 125% of what
detailed routing can fill), and detailed routing with no violation, in
152,127 um of wire and 230,985 vias. The GDS holds every cell's layout
but the FIFO macros', which the kit does not have. On a stream with the
LVT cell layouts left out, the stream script listed 70 cells without a
layout and exited with status 1.

7 Sign-off
==========

The whole sign-off of the present layout, recorded in runs/signoff.csv,
ended ``SIGNOFF OPEN igb_port (not signed off): 26 passed; open: gatesim``.
Its main figures are given below.

======================================== ============
Figure                                   Sign-off
======================================== ============
setup slack, functional mode, SS         +25.8 ps
hold slack, functional and shift, FF     +10.4 ps
setup slack, shift mode, SS              +929.8 ps
clock skew, worst                        17.1 ps
clock slew at register pins, worst       33.5 ps
static drop, worst rail                  0.44%
router and deck violations               0 and 0
markers in rules that stock blocks break 30,977
utilization                              64.8%
power at the workload                    42.6 mW
======================================== ============

drc ran its deck on 36 of the die's 98 windows. The one open check,
gatesim, is not the layout's. Every test of the top's bench stops from
the all-ones start state, on the synthesized and on the routed netlist
alike, at the assertion in the top's igb_header_store that a header read
and an admission write met on one pair. The seeded starts pass. It stands
in signoff/pending. The scan chains were traced in the layout, but no
shift simulation through them was run here.
