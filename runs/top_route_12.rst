..
   ==========================================================================
   top_route_12.rst
   Repair after the tree on global-route wires
   ==========================================================================

==============================================
top_route_12: repair on global-route wires
==============================================

The repair after the tree was run on the wires of a global route, so that
it would see the detours that placement parasitics leave out, with the
mode ports freed of their case analysis. It found 2,419 slew violations
and inserted 34,797 buffers in 24,248 nets, and setup at the tree stage
fell to -299.9 ps. The global route of the routing stage then failed
(GRT-0116) with 3,666 nets across the edge of the pair 1 column, against
4,448 tracks. The run was stopped there, and the repair after the tree
went back to placement parasitics.
