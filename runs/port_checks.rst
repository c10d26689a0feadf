..
   ==========================================================================
   port_checks.rst
   Stage and target checks of the partition flow on broken inputs
   ==========================================================================

=====================================
port_checks: checks on broken inputs
=====================================

1 Stage checks
==============

place.tcl stops before global placement on an SDC name that matches
nothing, an unconstrained endpoint or unclocked register, an illegal macro
or a supply pin off the grid, and checks the macros and supplies again
after placement. Each was run once on a broken copy of its input, kept
outside the repository, and each run ended with exit status 1 and no
database. The broken inputs and the lines that stopped them are given
below.

=========================== ============================================= ==============================================================
Check                       Broken input                                  Result
=========================== ============================================= ==============================================================
names in the SDC            SDC with set_false_path from no_such_port     ``[WARNING STA-0366] port 'no_such_port' not found``,
                                                                          ``1 names ... match nothing``
unconstrained endpoints     SDC without the link's set_output_delay       ``There are 353 unconstrained endpoints``
illegal macro               FIFO macro 1 moved 5.013 um down onto macro 0 ``origin (8208 31707) is off the placement grid``,
                                                                          ``overlaps u_fifo.g_ram[0]``, ``2 illegal macros``
supply pin                  VDD of FIFO macro 2 disconnected              ``u_fifo.g_ram[2].u_ram.u_macro/VDD is unconnected``
=========================== ============================================= ==============================================================

The two asynchronous reset inputs have a set_max_delay and no input delay.
check_setup lists them, and the flow prints them as a note without
stopping, since the bound is their constraint.

2 Target check
==============

scripts/check_floorplan.tcl holds the flow's settings and a placed or
floorplanned DEF to the floorplan and scan targets: the 2:1 outline, the
53% starting utilization and a placed ceiling of 65%, the SLVT share, the
column's distance from the west edge, macro orientation by pin side, the
keep-out around each macro, pin sides and pin layers, no shape above M6,
the reserved M6 share and the spread of its bands, M6 straps and supply
pins over the full height, and the scan swap. It was run on a copy of the
settings with five faults and on a DEF whose macros were turned back to R0.

========================================= ====================================================
Broken input                              Result (exit status 1 in both)
========================================= ====================================================
outline_aspect 1.5, signal layers M2-M7,  ``FAIL settings.aspect``, ``settings.layers``,
spine share 0.25, halo 0, lnk_* on west   ``settings.spine``, ``settings.halo``,
                                          ``settings.pins.west``, ``5 items failed``
FIFO macros at R0 in the DEF              ``FAIL macros.orientation`` for each macro,
                                          ``0 signal pins east, 208 west``
========================================= ====================================================

The drop estimate (flow/igb_port/ir.tcl, make ir-port) fails when either
supply net drops more than the partition's share. It failed on the first
grid and fails on the present one (port_place_04).

The scan chains are not stitched at this stage. The check says so on a
line of its own (SKIP scan.chains) and does not yet judge them.
