..
   ==========================================================================
   top_route_06.rst
   Descriptor queue pin access by a V4 blockage
   ==========================================================================

=================================================
top_route_06: queue pins entered along M4
=================================================

1 Cause
=======

Without a blockage the router entered every signal pin of
u_desc_queue.u_store.u_macro with a VIA45 centred in the pin, whose M4
shape ends 13 nm from the macro's own M4 rail (section 2 of top_route_02).
The payload banks have the same pin and rail geometry, but their abstract
covers the pins with an M4 obstruction, so the router reaches them along
M4 from outside the macro. Trials on the routed database of top_route_03,
with the queue's nets stripped and routed again, are listed below. Markers
are counted within 1 um of the macro.

========================================================= ====== =====
Trial                                                      Near   Total
========================================================= ====== =====
plain route                                                313    927
vias kept inside M4 pins (``-via_in_pin_*`` at M4)         313    927
the queue's nets held to M2 to M4                          256    1,841
M4 blockage over the pin column, as in the bank abstract   762    1,438
V4 blockage over the pin column                            0      516
========================================================= ====== =====

A VIA45 does not fit inside a 0.024 um pin, so the via-in-pin limit
changes nothing.

2 Change
========

The route stage puts a V4 blockage 0.048 um wide over the queue's pin
column, for the height of the macro. The router then enters each of its
pins along M4 from the west, and the wire ends at the pin's centre. The
blockage is kept in the database and in the DEF, so the ECO and final
stages keep it.

3 Results
=========

The final layouts are compared below at the flow's extraction, with the
clock figures from ``make skew-schedule``.

============================== ============== ==============
Figure                         top_route_05   top_route_06
============================== ============== ==============
markers after detailed route   1,230          598
markers after the ECO          779            444
setup at SS (ps)               -169.3         -199.5
TNS at SS (ps)                 -14,589.3      -14,232.9
failing setup endpoints        393            387
hold at SS / FF (ps)           +20.9 / +9.9   +20.8 / +9.9
cells, no taps or fill         60,513         61,062
cell area (um2)                8,590.5        8,628.2
hold buffer share of area      9.02%          9.01%
slew violations listed         249            260
macro offset SS / FF (ps)      -71.4 / -43.3  -73.3 / -45.4
skew through hierarchy SS (ps) 107.4          107.9
============================== ============== ==============

The markers left are mostly M6 shorts and end-of-line faults over the
banks near the die's centre line (271 of 497 on M6 after the ECO's hold
repair). With fewer markers the ECO's routed repair now ran: it planned
14,785 repeaters for slew and setup, the router was left with 154,122
violations after two rounds, and the round was taken back. Setup and slew
are therefore as the hold repair left them.
