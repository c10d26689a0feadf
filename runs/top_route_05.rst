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

The descriptor queue macro moves east within its gap in the header row,
to 2.16 um from the header store's east column. The channel on its pin
side widens from 15.1 to 19.5 um, and the 6.8 um strip east of it, which
carried wires but had no room for cells, closes. The router had named the
wires over this macro as the main cause of its markers.

An allowance of 34 ps for the macro branch's routing was added to the
tree stage's aim with this change, because the branch had routed 33 and
34.6 ps later than its placement estimate in top_route_03 and 04. This
run's tree stage started before the allowance reached the script, so the
run was built without it: the branch landed at -85.2 ps at the estimate,
with one delay buffer behind the mux output, and at -71.4 ps routed.
With the same tap, the routed branch came 34.6 ps after its estimate in
top_route_04 and 13.8 ps after it here. On this placement the allowance
puts the branch at -126.6 ps at the estimate (a trial of the tree stage),
which meets the schedule only if the routed shift is near 34 ps, so the
allowance was taken out again. The spread of that shift between runs is
open.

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
