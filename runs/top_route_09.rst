..
   ==========================================================================
   top_route_09.rst
   Port buffers on every top port
   ==========================================================================

======================================
top_route_09: a buffer behind each port
======================================

1 Cause
=======

The sign-off's electrical check of the clean checkout's layout listed 45
ports that meet logic with no buffer between (fab_credit_valid,
rx_rst_n_1, rx_rst_n_3, scan_in[24] and others). The top had no port
buffers of its own, and the repairs had put inverter pairs or nothing
behind many ports.

2 Change
========

The placement stage now runs buffer_ports before global placement (1,135
input and 646 output buffers), gives scan_mode, which is under case
analysis, a buffer of its own, and tells the repairs to keep port
buffers. The run also carries the rx scan clock chains of top_route_08,
and was built from the floorplan of top_route_05.

3 Results
=========

The flow's extraction and the project's own checks on the final netlists
give the figures below.

================================ ============== ============== ==============
Figure                           top_route_06   top_route_08   top_route_09
================================ ============== ============== ==============
markers after detailed route     598            57             81
markers after the ECO            444            34             39
setup at SS (ps)                 -199.5         -253.8         -189.4
TNS at SS (ps)                   -14,232.9      -18,826.9      -10,594.4
failing setup endpoints          387            484            265
hold at SS / FF (ps)             +20.8 / +9.9   +20.9 / +9.9   +22.6 / +10.1
cells, no taps or fill           61,062         63,036         58,900
hold buffer share of area        9.01%          10.89%         5.45%
slew violations listed           260            261            233
macro offset SS / FF (ps)        -73.3 / -45.4  -81.7 / -48.1  -46.8 / -22.8
skew through hierarchy SS / FF   107.9 / 91.1   126.1 / 104.3  73.2 / 59.4
flat shift hold at SS (ps)       -94.0 (32)     -146.9 (70)    -46.3 (43)
================================ ============== ============== ==============

This is the best layout of the top so far on every figure but the macro
group's offset. The tree stage put the macros at -81.8 ps by its
estimate, and the routed branch came 35 ps later, as in top_route_03 and
04, while in top_route_05 and 08 it came 4 to 14 ps later. The branch's
routed delay is therefore the open item of the schedule. The routed
repair's round was taken back again (most of its cells did not route).
