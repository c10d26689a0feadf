..
   ==========================================================================
   port_place_05.rst
   Port buffers of the port partition
   ==========================================================================

=============================
port_place_05: port buffers
=============================

1 Cause
=======

The placement of port_place_04 left every port on a bare register or gate.
Repair reported 381 output ports without a buffer, and sign-off asks for
a buffer at each port that switches. The MAC capture
registers stood right at their pins, so the MAC inputs, with an input
delay of 0 at hold, missed hold by 4.6 ps with ideal clocks. With the
parasitics of the global route, one CRC path failed by 60.4 ps.

2 Fix
=====

place.tcl buffers every port before global placement (286 input and 353
output BUFx3). The netlist and grid are those of port_place_04. The table
compares the two runs.

============================== ================ ================
Figure                         port_place_04    port_place_05
============================== ================ ================
core_clk setup, placed         +49.5 ps         +26.4 ps
core_clk setup, global route   -60.4 ps         +26.5 ps
rx_clk setup, placed           +500.5 ps        +422.5 ps
worst hold, placed             -4.6 ps          +20.7 ps
utilization                    59.7%            60.3%
global route overflow          0                0
die above 100% of routing      9.0%             5.9%
drop estimate VDD, VSS         0.79%, 0.84%     0.99%, 0.83%
============================== ================ ================

The worst core_clk paths now all start at lnk_ready, which reaches the
queue counter and state of u_link through its port buffer: +26.4 ps to
u_link.queue_count[2] (ten cells), +37.3 ps to queue_count[1] and +51.5
ps to st_reserved[2]. The worst rx_clk path is the write pointer
(u_rx.wr_bin[0] to wr_gray[6], +422.5 ps).

signoff's early run on this DEF passed lock, placement (taps on all 18,488
cells), constrained, exceptions and sdc, which is the most that an early
run gives (SIGNOFF PARTIAL).

The drop estimate rose on VDD because the densest logic cluster, at about
40 by 56 um, came out denser. It stays above the share, as recorded in
port_place_04.

3 OpenROAD
==========

The floorplan and placement scripts were also run unchanged in OpenROAD
26Q2 on the same netlist. Two faults came to light and were mended in both
tools' runs: the cells added by port buffering and repair had no supply
connection until global_connect was run after each step, and the SDC read
from inside a proc lost its port delays without a message, so it is now
read at global level. OpenROAD's placement then gave core_clk -185.9 ps
(30 failing endpoints) in 1 min 52 s, against +26.4 ps in 8 s here.

4 Not checked
=============

No routing was run. 50 of the 256 lnk_data registers sit more than 30 um
from their east pins, which timing allows now but the router and the
clock tree may not.
