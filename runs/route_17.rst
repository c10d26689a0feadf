..
   ==========================================================================
   route_17.rst
   Both levels laid out anew from the changed RTL
   ==========================================================================

====================================================
route_17: both levels laid out anew, then set aside
====================================================

1 Run
=====

The change of release 1.4 was first laid out as a new layout run: the
service tag patch and the start pair and pool changes were folded into
rtl/ (commit 26aa9f9), and ``make final-port gds-port views-port`` and
``make final-top gds-top`` ran the release 1.1 flow on it unchanged, at
its pinned thread counts. The partition is recorded as port_route_06 and
the top as top_route_17. Neither was signed off, and their databases were
overwritten when release 1.3's were rebuilt.

2 Figures
=========

The flow's final reports are compared below with release 1.3's spare'd
layouts (port_spare_01, top_spare_01), which hold release 1.2's function
and 334 and 893 spares and ties more.

============================ ============== ============== =============== ==============
Figure                       port_route_06  port_spare_01  top_route_17    top_spare_01
============================ ============== ============== =============== ==============
setup at SS (ps)             +21.7          +10.1          +1.0            +21.8
hold at FF (ps)              +8.4           +9.9           +6.5            +5.8
cells                        23,456         22,955         61,095          60,910
cell area (um2)              4,276.4        4,230.0        9,707.6         9,433.2
hold buffers                 3,728, 6.60%   5.09%          7,962, 5.88%    6.17%
============================ ============== ============== =============== ==============

The partition's synthesized netlist has the same 6,977 registers as
release 1.1's. Its hold repair added 2,459 buffers at the tree stage, 812
at global route (512 endpoints under the 10 ps margin) and 430 in the
shift session for 5 endpoints under 5 ps, against 2,878 in all in
port_route_05. The top's repair buffers took 1,474.0 um2 against 1,176.2
in top_route_16, and at global route setup missed by 100.4 ps at SS on
92 endpoints, the worst from g_ingress[2].u_ingress.link_rsv through the
write scheduler to the write gate of payload pair 7.

3 Decision
==========

Before spares both levels were over release 1.1's area goals (4,250 and
9,500 um2), and the top kept 1 ps of setup. The change lies in the top
alone and is small, so it was made instead as an ECO on release 1.3's
routed top (run top_fix_01), and the partition stays release 1.3's. The
cause of the larger hold repair and the harder write scheduler paths in
this run was not looked into.
