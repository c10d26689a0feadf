..
   ==========================================================================
   clean_signoff_01.rst
   Whole make signoff from a clean checkout
   ==========================================================================

=================================================
clean_signoff_01: make signoff on a fresh clone
=================================================

1 Run
=====

``make signoff`` ran on a fresh clone of commit ab91690 with an empty
build folder: synthesis of both levels, the partition's flow to GDS and
views, the partition's whole sign-off, the top's flow to GDS, the top's
whole sign-off, and the eight checks of the project's own. It took
113.5 minutes on 15 cores, with other runs beside it, and ended with exit
status 2.

2 Verdicts
==========

The sign-off verdicts are given below.

========= ================ ===================================================
Level     Verdict          Failing or open checks
========= ================ ===================================================
igb_port  SIGNOFF PASS     none (27 passed)
igb_top   SIGNOFF FAIL     failed: placement, macros, grid, antenna, corners,
                           clocks, sdc, constrained, exceptions, levels;
                           open: mutants, gatesim, equiv, rtl, structure,
                           crossings, routing, power, ir, drc, lvs,
                           parasitics, slack, electrical, record
========= ================ ===================================================

The partition's figures equal those of run port_signoff_01 (setup
+25.8 ps at SS, hold +10.4 ps at FF, 23,562 cells), so the partition
rebuilds exactly from its committed files.

Ten of the top's failures had one item each, a row of the pending list
for a check that now passed on the routed layout ("nothing fails under
the pending row"): placement, macros, grid, antenna, corners, clocks, sdc,
constrained, exceptions and levels. The rows were removed.

Seven checks could not run: the netlist that the sign-off writes from the
DEF held nets and instances with the same names (macro_clock_pin_N and
the other nets of the macro clock branch), which its netlist reader
refused:

.. code-block:: text

   ERROR: Cannot add cell `\macro_clock_pin_0' because a signal with the
   same name was already created

This stopped rtl, structure, crossings, equiv, power, ir and gatesim, and
the parasitics check found those 27 nets without parasitics. The final
stage now renames such nets (commit 7dce49e).

The checks that ran and failed on the layout itself are listed below.

=========== ==================================================================
Check       Figure
=========== ==================================================================
slack       setup -260.7 ps at SS (u_payload.bank_source[2] to a bank's
            wd_in), 406 endpoints; hold -2.5 ps in shift at FF on 5 scan
            input ports into u_port1
electrical  slew over 320 ps at 141 pins at SS (worst 922 ps, at a slew
            buffer and an ingress clock gate's SE pin); 45 ports meet logic
            with no buffer
lvs         237 shorts, among them the descriptor queue's pin nets to VDD
            and VSS
routing     4 of 39 items passed: spacing and short faults in the centre
drc         3 of 13 items passed, among them 222 of M4.W.3 and 26 of M4.S.2
mutants     25 of 30 (the bench of commit 148bdee catches 26)
record      runs/signoff.csv had no row for igb_top
=========== ==================================================================

3 Layout against run top_route_03
=================================

The top's layout from the clean checkout did not equal the one recorded
as top_route_03, whose stages had been built over several earlier script
versions in one build folder. The figures are compared below.

============================== ============== ==============
Figure                         top_route_03   clean checkout
============================== ============== ==============
setup at SS (ps)               -109.0         -185.5
hold buffer share of area      11.33%         6.80%
route markers after the ECO    685            995
macro offset at SS (ps)        +60.8          -40.8
============================== ============== ==============

Runs from top_route_04 on were made with every top stage rebuilt from
the scripts of their commit.

4 Own checks
============

Three of the eight failed. The top's scan shift check found no successor
after chains 13 and 34 entered a CKINVDCx16 that repair had put on those
scan inputs; its tracer knew only INV, BUF and HB cells (fixed in commit
0015a55; the same netlist then passes on all 88 chains). Flat timing
failed func setup at SS (-185.5 ps on 130 endpoints) and shift hold at SS
(-229.3 ps on the 32 core-to-rx synchronizer first stages). The skew
schedule missed the top macro group's offsets (-40.8 ps at SS against
-80, -19.1 ps at FF against -45). The floorplan checks of both levels,
the partition's clock report, the four-state reset check (20 runs) and
the partition's scan shift check passed.
