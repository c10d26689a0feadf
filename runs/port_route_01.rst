..
   ==========================================================================
   port_route_01.rst
   Routing and first sign-off of the port partition
   ==========================================================================

===========================================
port_route_01: routing and first sign-off
===========================================

1 Run
=====

The partition of port_cts_01 was routed on M2 to M6 with the spine bands
closed, checked in an ECO on extracted parasitics, filled and streamed.
Every stage ran at four threads: 1 s of global routing, 4 s of repair on the
global routes, 4 s of detailed routing and about 5 s for extraction and
output. Timing is on extracted parasitics unless marked otherwise.

2 Global route
==============

The first global route set track adjustments of 0.5 on M2 down to 0.2 on
M5 and M6, and ended with 266 tracks of overflow, most of it on M3 beside
the FIFO column. With the router's own adjustments, as in the placement
runs, it ended with none, and detailed routing finished with no violation.
The two runs are compared below.

===================== ============= ============
Adjustments           Overflow      DRC markers
===================== ============= ============
0.5 (M2) to 0.2 (M6)  266 tracks    0
router's own          0             0
===================== ============= ============

The tightest area is at the column's west edge, where the MAC bus and the
macros' write side meet (124% of what detailed routing can fill there,
8.1% of the die above 100%). Wire length is 151,653 um with 229,136 vias.

3 Repair
========

On the global routes setup missed by 12.1 ps at SS on three register bus
endpoints. Repair on those parasitics brought it to +14.2 ps and held hold
at 10 ps, with hold buffers at 4.9% of the cell area. On extracted wires
the layout met both corners, as below, so the ECO found nothing to repair
(it repaired only endpoints under 0 ps).

====== ========== ========== ========
Corner Setup ps   TNS ps     Hold ps
====== ========== ========== ========
SS     +20.6      0.0        +14.2
FF     +169.4     0.0        +0.6
====== ========== ========== ========

4 Sign-off
==========

A first whole sign-off ran on a layout built from the previous netlist,
since the synthesized netlist had changed after that placement. Its equiv
check found 5,000 of 6,059 registers different from the synthesized
netlist, and the whole flow was run again from the present netlist. The
figures above and below are those of the second layout.

The second whole sign-off passed drc (30,828 markers in 13 rules that stock
blocks also break, none in any other), lvs, routing, antenna, placement,
grid, macros, equiv, rtl, crossings, clocks and electrical. Two checks
failed on the layout itself:

::

   fail hold/shift/FF: -0.00309 ns (at least 0), u_rx.wr_gray[5]$_DFF_P_/QN
   to u_sync_wr_gray.stage1[5]$_DFF_P_/D; 7 of 14182 endpoints miss
   fail drop/VDD: 0.67571 % (at most 0.5), 4.73 mV at u_fifo.g_ram[2].u_ram.u_macro
   fail drop/VSS: 0.69771 % (at most 0.5), 4.88 mV at u_fifo.g_ram[2].u_ram.u_macro

Under the one scan clock of the shift mode, the rx to core Gray pointers
are timed for hold, while the functional mode holds them as exceptions, so
the flow had never repaired them. The drop lies where sign-off feeds each
macro's 3 mW into its M4 rails. Both are taken up in port_route_02.

The remaining failures are not the layout's: the bench fails in gate-level
simulation of the synthesized netlist (an assertion in igb_header_store,
at the top), coverage and mutants wait for the bench, structure lists 12
constant link status outputs and 23 unread cfg_wdata inputs that the
configuration does not yet allow, and record asks for a recorded run.
Every other check failed only on a pending row with nothing left under it.
