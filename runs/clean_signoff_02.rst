..
   ==========================================================================
   clean_signoff_02.rst
   make signoff from a clean checkout of commit 22c18e2
   ==========================================================================

=================================================
clean_signoff_02: make signoff on a fresh clone
=================================================

1 Run
=====

``make signoff`` ran on a fresh clone of commit 22c18e2 with an empty
build folder: synthesis of both levels, the partition's flow to GDS and
views (run port_route_04), the partition's whole sign-off (run
port_signoff_02), the top's flow to GDS (run top_route_15), the top's
whole sign-off, and the nine checks of the project's own. It took about 128
minutes on 15 cores, with other runs beside it, and ended with exit status
2. The top's DEF was byte-equal to that of the same flow run in the
working checkout, so the layouts rebuild exactly from committed files.

2 Verdicts
==========

========= ================ ===================================================
Level     Verdict          Failing checks
========= ================ ===================================================
igb_port  SIGNOFF FAIL     record (28 passed)
igb_top   SIGNOFF FAIL     slack, electrical, routing, drc (each on its
                           pending row only); clocks, sdc, constrained,
                           exceptions (time-out); levels; record (20 passed)
========= ================ ===================================================

The partition failed only its record: setup +23.5 ps lay 18.4 ps from the
+41.9 ps that runs/signoff.csv held from an earlier layout, against 2% of
the period (17.8 ps). The figures were recorded again (port_signoff_02).

At the top, slack, electrical, routing and drc each failed on one item
only, "nothing fails under the pending row": setup, hold, slew, load, the
router's markers and every judged drc rule passed on this layout, so the
four rows of signoff/pending were removed. The lvs, ir, power, gatesim,
mutants and macros checks passed.

Four checks, clocks, sdc, constrained and exceptions, could not end: the
constraint audit that they share had not finished after 60 minutes, the
time-out at the top's default patience of 3, and stopped. Its trace of
the ports had reached 1,326 of 1,823 rows of its second pass. A check that
cannot end fails, so the top's patience is now 5 (100 minutes), and the
whole top is judged again (run top_signoff_02).

levels failed because the partition's own report said FAIL, and record
because runs/signoff.csv held the figures of run top_route_09: cell area
10,329 against 8,547.6 um2, setup +26.7 against -188.5 ps, 39,260
synthesized cells against 38,095, wire 1.6245e+06 against 1.7602e+06 um,
and four figures that the stopped audit did not measure.

3 Own checks
============

All nine of the project's own checks passed on these layouts: both
floorplan checks, the partition's clock report, reset-x (20 runs), the scan
shift checks of both levels, flat timing in both modes, the skew schedule
and the hold-buffer shares. Their figures are those of run top_route_15.
