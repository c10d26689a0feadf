..
   ==========================================================================
   port_place_04.rst
   Power grid of the port partition against its drop share
   ==========================================================================

=========================================
port_place_04: power grid and drop share
=========================================

1 Estimate
==========

The partition's share of the static drop is 0.5% (3.5 mV at 0.7 V). The
drop was estimated on the placed design of port_place_03 (same netlist)
with flow/igb_port/ir.tcl: typical corner, each FIFO macro at 3 mW, the
grid fed over its M6 pins, ideal clocks, and activity propagated from a
toggle rate on every input. The first grid (M5 straps 0.12 um wide at 5.4
um, M6 straps at 9.6 um) dropped 1.19% at an input toggle rate of 0.2 and
2.89% at 0.5 (20.3 mV on VDD).

The drop map put the worst cells in two areas of dense logic east of the
column (about 16 to 48 um by 48 to 64 um, and 36 to 60 um by 16 to 32 um),
with the FIFO macros at 1.5 to 1.8 mV. Wider M6 straps did not help,
while more and wider M5 straps and closer M6 straps did, so the current's
way down from M6 to the rails was the cause.

2 Grids tried
=============

Each grid was placed afresh from the same netlist. The table gives the VDD
drop, the placed worst setup slack of core_clk, and the share of the die
that the router's estimate puts above the capacity of detailed routing.

============================== ========== ========== ========= ===========
M5 straps, M6 pitch            Drop 0.2   Drop 0.5   Setup ps  Die >100%
============================== ========== ========== ========= ===========
0.12 at 5.4 um, 9.6 um         1.19%      2.89%      +42.1     3.2%
0.12 at 2.7 um, 9.6 um         0.73%                 +3.6
0.216 at 5.4 um, 9.6 um        0.81%                 +42.1
0.12 at 5.4 um, 4.8 um         0.80%                 +45.2
0.216 at 5.4 um, 4.8 um        0.58%                 +45.2
0.216 at 3.6 um, 4.8 um        0.38%      0.79%      +49.5     9.0%
0.216 at 2.7 um, 4.8 um                   0.66%      +13.8     8.9%
0.216 at 3.6 um, 3.2 um                   0.71%      +36.4     8.3%
0.408 at 3.6 um, 4.8 um                   0.74%      +41.6
============================== ========== ========== ========= ===========

The grid of the sixth row was kept: 0.216 um M5 straps at 3.6 um and M6
straps at 4.8 um, with 26 spine bands of 26 tracks (34.4% of the M6 tracks
over the core) between 27 strap pairs. The denser rows below it cost more
timing or routing than the drop that they saved.

3 Results
=========

Placed timing is unchanged in kind: core_clk +49.5 ps, rx_clk +500.5 ps,
TNS 0, at 59.7% utilization. The worst core_clk paths are given below.

================================== ============================ ======== =====
Start                              End                          Slack ps Cells
================================== ============================ ======== =====
u_read.beat_data[83]               u_crc.data_term[24]          +49.5    7
lnk_ready (533.3 ps input delay)   u_link.queue_count[2]        +53.1    9
u_regs.trims[0]                    u_regs.trims[31]             +60.5    18
================================== ============================ ======== =====

The first runs through two FAx1 cells whose SN output takes 171 and 226
ps. Hold is judged after the clock tree: with ideal clocks the MAC inputs
(input delay 0) miss it by 4.6 ps at rx_clk's capture registers. Global routing still ends without overflow,
but the share of the die that the router's estimate puts above the
capacity of detailed routing rose from 3.2% to 9.0%, with the tightest area again at the column's west
edge. With the parasitics of that route, one endpoint fails by 60.4 ps:
u_read.beat_data[199] to u_crc.data_term[24], through a BUFx3 with 15
loads and two FAx1 cells of about 250 ps each.

The drop estimate, 5.54 mV on VDD and 5.90 mV on VSS (0.79% and 0.84%) at
a toggle rate of 0.5, is still above the share, and ir-port fails on it.
It rests on a guessed activity, on ideal clocks and on the resistances
that the router's analysis takes for ASAP7. The sign-off drop check on
the routed partition, with the workload's activity, is the judge, and
this estimate is not signed off.
