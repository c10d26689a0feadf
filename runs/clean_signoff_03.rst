..
   ==========================================================================
   clean_signoff_03.rst
   make signoff from a clean checkout of commit 1a5f860
   ==========================================================================

=================================================
clean_signoff_03: make signoff on a fresh clone
=================================================

1 Run
=====

``make signoff`` ran on a fresh clone of commit 1a5f860 with an empty
build folder: synthesis of both levels, the partition's flow to GDS and
views, the partition's whole sign-off beside the top's flow to GDS, then
the top's whole sign-off beside the nine checks of the project's own. It
started at 21:34 and ended at 23:15 UTC (about 101 minutes on 15 cores,
with the partition's ``--release`` run and a fresh-clone CI run beside it
for part of the time), with exit status 0 and the last line ``own checks:
0 of 9 failed``.

Both DEF files were byte-equal to those of runs port_route_04 and
top_route_15 in the working checkout; the GDS files differ only in the
date of their header. The generated tables doc/skew_schedule.rst and
doc/hold_buffers.rst were written again and equal the committed ones (the
clone had no change after the run).

2 Verdicts
==========

========= ================ =========================================== =======
Level     Verdict          Checks                                      Time
========= ================ =========================================== =======
igb_port  SIGNOFF PASS     29 passed; not applicable: frozen, antenna, ~16 min
                           rebuilt, levels, faults
igb_top   SIGNOFF PASS     30 passed; not applicable: frozen, antenna, 82 min
                           rebuilt, faults
========= ================ =========================================== =======

At the top the constraint audit, shared by clocks, sdc, constrained and
exceptions, ended after 4,923 s at patience 5; drc took 4,191 s. The
levels check found the partition's own whole run of the same GDS passing,
and the record check found all 17 figures within 2% of runs/signoff.csv at
both levels.

Figures read by the sign-off (build/signoff/NAME/report.json):

============================= ======================== ========================
Figure                        igb_port                 igb_top
============================= ======================== ========================
setup, func, SS               +23.5 ps                 +26.7 ps
setup, func, TT / FF          +130.9 / +176.4 ps       +198.2 / +254.6 ps (the
                                                       fabric outputs; register
                                                       paths +243.0 / +306.8)
hold, func, SS / TT / FF      +12.8 / +7.7 / +4.7 ps   +16.2 / +9.8 / +4.4 ps
hold, shift, FF               +7.3 ps                  +4.4 ps
setup, shift, SS              +802.5 ps                +479.1 ps
static IR drop                0.442% (worst rail)      2.17% (worst rail)
power, workload at TT         42.48 mW                 436.4 mW
placed cells, cell area       23,144, 4,249.9 um2      61,634, 10,328.5 um2
router markers, drc           0, 0                     0, 0
mutants, control              90.0%, 85.0%             86.7%, 85.0%
coverage, lines / branches    99.7% / 99.4%            99.6% / 99.2%
timed endpoints               29,422                   59,830
============================= ======================== ========================

3 Own checks
============

All nine passed: check-floorplan and check-floorplan-top, the partition's
clock report (skew 13.0 ps at SS and 14.0 ps at FF, FIFO macros -44.8 ps
at FF against -45), reset-x (20 runs in five parts), the scan shift checks
of the partition (after stitching and routed, 16 chains, X forced on 47
synchronizer first stages) and of the top (88 chains, X on 188), flat
timing (func setup +18.4 ps at SS and hold +5.1 ps at FF; shift setup
+378.4 ps at SS and hold +18.0 ps at SS, +5.1 ps at FF), the skew schedule
and the hold-buffer shares (5.13% and 5.88%).

4 Result
========

``make signoff`` from a clean checkout of commit 1a5f860 gives SIGNOFF PASS
at both levels, and the project's own checks pass. The release runs on the
same checkout are recorded in release_01.
