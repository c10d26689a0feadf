..
   ==========================================================================
   top_checks.rst
   Top floorplan check and stage checks on broken inputs
   ==========================================================================

==============================================
top_checks: checks of the top on broken inputs
==============================================

1 Floorplan target check
========================

scripts/check_top_floorplan.tcl reads the top's DEF (after the grid, or
after placement) with the partition abstract, and judges the items below.
It prints a line for each and exits 1 when any fails.

======================= ==========================================================
Item                    Rule
======================= ==========================================================
settings                signal layers up to M7, supply layers M8 and M9
partitions              four, P0 and P1 west in R0, P2 and P3 east in MY, upper
                        and lower as planned, fixed
channels                die edge to partition and between the partitions of a
                        stack, at most 12 um each (ten channels)
macros.legal            fixed, inside the die, on the site and row grid, no
                        overlap, R0 or MY only
macros.facing           each SRAM's pin edge faces another's across a column at
                        least the pair column wide, or open space
pins                    MAC pins and rx_clk_N on the die edge level with
                        partition N, fabric pins on the north edge, core_clk
                        within 5% of the die width from the middle of the south
                        edge, resets and scan on the south edge, every pin on M2
                        to M7
routing                 no routed signal wire above M7, no top supply strap on
                        M6 or M7, a mesh on M8 and on M9
spine                   at least a third of the M6 tracks over each partition
                        free of the abstract's shapes and the top's, and at
                        least 30% in each third of its height
halos                   no placed cell within 1.08 um of a macro or partition
======================= ==========================================================

It was run on a copy of the grid's DEF, kept in the build folder, with
u_port2 turned to R0, u_port3 moved 10.26 um west, the east bank of pair 2
mirrored and mac0_valid moved to the north edge. It failed seven items and
exited 1 (make check-floorplan-top stopped with Error 1).

.. code-block:: text

   FAIL partitions.orient.2: u_port2 is R0, expected MY
   FAIL channel.east.edge.3: 15.66 um, limit 12.0
   FAIL macros.facing: 9 facing pairs: pins of u_payload.g_pair\[2\].u_high.u_macro
        face the back of u_payload.g_pair\[3\].u_low.u_macro at 0.99 um
   FAIL pins.mac: MAC pins on the die edge beside their partition: 1 off, such as
        {mac0_valid at (180.00, 277.52)}
   FAIL spine.u_port3: 29.0% of 2000 M6 tracks free, target 33.3%
   FAIL spine.u_port3.thirds: free share by third of the height, south to north:
        33.9%, 29.7%, 23.4%
   FAIL halos: 15134 placed cells, 482 within 1.08 um of a macro
   check_top_floorplan: 7 items FAIL

The moved partition also lost M6 tracks to the top's via stacks that now
stood over it, which the spine items caught. On the present placement
every item passes.

2 Stage checks
==============

The stages stop on faults of their own inputs, and each was seen to.

======================= ============================================ ===================================================
Check                   Input                                        Result
======================= ============================================ ===================================================
unconstrained endpoints the partition's delivered view (no scan_out  ``There are 72 unconstrained endpoints``, place.tcl
                        arcs) with the top SDC                       stopped with ``check_setup reports unconstrained``
bump feed               M9 cut short by the generator, before M9 was ``bump VSS at (120.0, 280.0) has no M9 strap of its
                        extended to the die edge                     net under its pad``, pdn.tcl stopped
drop estimate           the first grid, then the present one         VDD 3.43% and VSS 4.47%, then VSS 3.13%, against
                                                                     2.5%, and ir.tcl stopped with ``supply nets above
                                                                     the top's share`` both times
======================= ============================================ ===================================================

The floorplan also stops when a pair lacks a half, when a macro has no pair
index in its name, when a port has no place, or when the egress band
matches no register. None of these was provoked.
