..
   ==========================================================================
   port_route_03.rst
   Partition with the whole drop count crossing
   ==========================================================================

===============================================
port_route_03: 32-bit drop count, grown outline
===============================================

The partition was laid out again from the netlist of commit 172f0e9,
whose MAC side crosses its whole 32-bit drop count to the core side
(about 76 flops more). The floorplan still sized the die from the cell
area, so the outline grew by one step, to 65.61 x 131.22 um, against the
65.34 x 130.68 um frozen with the RTL and the locked die_area_um2 goal of
8,539 um2. The layout met setup by +37.1 ps at SS and hold by +6.3 ps at
FF on the flow's extraction, with no slew violation, and the sign-off
judged it whole (SIGNOFF PASS, 29 checks).

At the top (run top_route_14) the mirrored copies' pins on the new
outline fell off the top's routing tracks, and detailed routing stopped
with 70 pins without an access point (DRT-0073). The floorplan now keeps
the frozen outline and fails above 55% planned utilization (run
port_route_04).
