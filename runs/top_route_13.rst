..
   ==========================================================================
   top_route_13.rst
   Mode ports freed for the repair after the tree
   ==========================================================================

===========================================
top_route_13: mode ports freed for repair
===========================================

The repair after the tree ran on placement parasitics with scan_en and
scan_mode freed of their case analysis and given an arrival. Its log shows
the same 18 slew violations as top_route_11, and the gates' test pins
reached 494 ps once routed: the parasitics were not estimated again after
the arrival was set, and the repair kept its view of those nets as
constant. On this run's tree-stage database the same steps with the
estimate repeated found 13 violations and brought a test pin from 517 ps
to 98 ps, so the estimate now follows the change.

============================== ============== ==============
Figure                         top_route_11   top_route_13
============================== ============== ==============
setup at SS, flow (ps)         +5.1           +49.9
hold at SS / FF, flow (ps)     +23.7 / +8.7   +13.5 / +9.4
slew violations, flow          13             21
hold buffer share              7.70%          5.52%
macro offset at SS (ps)        -80.8          -70.3
markers after detailed route   0              0
============================== ============== ==============

The shift-mode hold stage (flow/igb_top/shift.tcl) was first run on this
layout's ECO database.
