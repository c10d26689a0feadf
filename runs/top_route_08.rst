..
   ==========================================================================
   top_route_08.rst
   Scan clock chains to the rx clock muxes
   ==========================================================================

==================================================
top_route_08: scan clock chains to the rx muxes
==================================================

1 Cause
=======

Flat timing of top_route_06 in the shift mode failed hold by 94.0 ps at
SS on 32 endpoints, the first stages of the partitions' core-to-rx
synchronizers. In the shift mode scan_clk reaches each partition through
both of its clock pins. The functional mode takes scan_clk for data, and
repair had left it a chain of small inverters to the four rx clock muxes,
so that an rx mux received scan_clk 455 ps after the port, against 193 ps
at the core clock mux:

.. code-block:: text

   125.9  199.9 ^ rebuffer28/Y (INVx2_ASAP7_75t_R)
    80.7  280.7 v rebuffer29/Y (INVx1_ASAP7_75t_R)
    65.7  346.3 v load_slew14587/Y (BUFx3_ASAP7_75t_R)
    71.2  417.6 ^ rebuffer22/Y (INVx2_ASAP7_75t_R)
    37.4  455.0 ^ u_rx_clock_mux_2.u_mux/Y (AO22x2_ASAP7_75t_SL)

2 Change
========

The tree stage gives each rx mux a chain of its own from the scan_clk
port, of BUFx6f cells 60 um apart along the south channel and the die's
edge channel, and removes the cells of the old feed. Delay buffers go at
the start of each chain until its partition's rx_clk pin comes level with
the partitions' core_clk pins by the placement estimate. The chains took
5 to 7 buffers and 0 to 2 delay buffers.

3 Results
=========

The flow's extraction and ``make flat-timing`` and ``make skew-schedule``
on the final netlists give the figures below.

================================ ============== ==============
Figure                           top_route_06   top_route_08
================================ ============== ==============
markers after detailed route     598            57
markers after the ECO            444            34
setup at SS (ps)                 -199.5         -253.8
hold buffer share of area        9.01%          10.89%
macro offset SS / FF (ps)        -73.3 / -45.4  -81.7 / -48.1
skew through hierarchy SS (ps)   107.9          126.1
flat shift hold at SS (ps)       -94.0 (32)     -146.9 (70)
================================ ============== ==============

The shift hold moved the other way: the rx flops now come 239 ps before
the core flops that they capture from, because the core tree's routed
latency to partition P0 (405 ps from the mux) came out far above its
placement estimate, with one net of 109.4 ps. The chains match the
estimate, and the routed core tree does not. The markers fell from 444
to 34, although the change touches only the scan clock's chains, so the
route's outcome varies far more between runs than between these two
placements. The hold buffer share went over the top's 10%.
