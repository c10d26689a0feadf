..
   ==========================================================================
   top_route_05.rst
   Descriptor queue channel and macro branch allowance
   ==========================================================================

===================================================
top_route_05: queue channel and the branch's routing
===================================================

1 Changes
=========

Two changes follow from top_route_04.

- The descriptor queue macro moves east within its gap in the header row,
  to 2.16 um from the header store's east column. The channel on its pin
  side widens from 15.1 to 19.5 um, and the 6.8 um strip east of it, which
  carried wires but had no room for cells, closes. The router had named
  the wires over this macro as the main cause of its markers.
- At the tree stage the macro branch aims 34 ps further ahead of the top
  flops than the schedule's 80 ps, as an allowance for its routing. In top_route_03 and
  top_route_04 the branch's long trunk and quarter wires routed 33 and
  34.6 ps slower than their placement estimate, while the top flops' mean
  arrival matched its estimate within 1 ps.

The tree stage reached -85.2 ps at its estimate with one delay buffer
behind the mux output, against an aim of -114 ps: a branch from the mux
through its four buffer levels cannot come earlier.

2 Results
=========

The final layouts are compared below at the flow's extraction. The clock
figures come from ``make skew-schedule``.

============================== ============== ==============
Figure                         top_route_04   top_route_05
============================== ============== ==============
setup at SS (ps)               -239.3         -169.3
TNS at SS (ps)                 -13,659.0      -14,589.3
failing setup endpoints        348            393
hold at SS / FF (ps)           +26.7 / +9.5   +20.9 / +9.9
route markers after the ECO    963            779
cells, no taps or fill         58,475         60,513
cell area (um2)                8,499.3        8,590.5
hold buffers                   7,704          10,323
hold buffer share of area      6.98%          9.02%
slew violations listed         182            249
macro offset SS / FF (ps)      -45.9 / -24.0  -71.4 / -43.3
skew through hierarchy SS / FF 116.7 / 100.8  107.4 / 91.1
============================== ============== ==============

The macro group now meets its schedule at both corners (-80 and -45 ps,
within 20 ps). The routed detailed route alone ended with 1,230 markers
against 1,131 in top_route_04, and the ECO's first route brought them to
847 against 1,036, so the channel's effect on the markers is within the
spread between runs. The worst setup paths are now the reads from the
payload pairs' output registers into the egress band (-169.3 ps) and the
bank write data (-166.6 ps). The ECO's hold repair on the routed layout
added more buffers than in top_route_04, and the share rose to 9.02%,
still under the top's 10%.
