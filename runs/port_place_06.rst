..
   ==========================================================================
   port_place_06.rst
   M5 strap pitch of the port partition
   ==========================================================================

=================================
port_place_06: M5 strap pitch
=================================

1 Cause
=======

With port buffers (port_place_05) the drop estimate rose to 0.99% on VDD,
at an input toggle rate of 0.5. The estimate was taken again on that
placement with one part of the grid at a time set to almost no
resistance, which splits the drop by cause.

=================================== ==========
Resistance removed                  VDD drop
=================================== ==========
none                                6.91 mV
vias V1 to V5                       5.10 mV
rails on M1 and M2                  1.83 mV
M5 straps                           6.23 mV
M6 straps                           6.90 mV
=================================== ==========

The rails between M5 straps carry most of it. The M2 rails cannot be made
wider without closing M2 tracks (the next legal width is 0.090 um), so the
M5 straps were brought closer, which shortens every rail's way to a via.

2 Fix
=====

Each pitch was placed afresh from the same netlist and settings otherwise.
Setup is core_clk's worst slack after placement and after global routing.

================ ========== ========== ============ ============ ===========
M5 pitch         VDD drop   VSS drop   Setup placed Setup routed Die >100%
================ ========== ========== ============ ============ ===========
3.6 um           0.99%      0.83%      +26.4 ps     +26.5 ps     5.9%
2.7 um           0.65%                 +25.2 ps     +3.2 ps      5.6%
2.16 um          0.58%      0.48%      +29.6 ps     +29.0 ps     5.4%
================ ========== ========== ============ ============ ===========

The 2.16 um pitch, which is also that of the straps over the macros, was
kept. Global routing ends with one track of overflow in its last logged
round and none in its final report. M5 keeps 210,263 of its resources
(241,991 at 3.6 um) and is 19% used, M3 is 31% used.

3 Results
=========

Placed timing at SS with ideal clocks is given below, at 60.3%
utilization (3,691.7 um2 of cells, taps excluded).

========== ========== ========== ========== ========
Clock      Setup ps   TNS ps     Hold ps    Failing
========== ========== ========== ========== ========
core_clk   +29.6      0.0        +43.3      0
rx_clk     +424.9     0.0        +20.6      0
========== ========== ========== ========== ========

The worst core_clk paths start at lnk_ready (+29.6 ps to
u_link.queue_count[2], ten cells) and at the synchronized core reset
(+36.6 ps from u_core_reset.rst_out_n to u_read.rd_gray[3], 14 cells).

The drop estimate is 4.05 mV on VDD (0.58%) and 3.39 mV on VSS (0.48%),
so VDD is still above the share of 0.5% and ir-port fails. The estimate
leaves out the clock tree and takes its activity from a guessed input
toggle rate. What remains is split among the rails, the single V4 cut of
each M2 to M5 via stack, and M5.
