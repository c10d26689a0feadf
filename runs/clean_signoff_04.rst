..
   ==========================================================================
   clean_signoff_04.rst
   make signoff from a clean checkout of commit e8c3ab0
   ==========================================================================

=================================================
clean_signoff_04: make signoff on a fresh clone
=================================================

1 Run
=====

``make signoff`` ran on a fresh clone of commit e8c3ab0 with an empty
build folder: synthesis of both levels, the partition's flow to GDS and
views, the partition's whole sign-off beside the top's flow to GDS, then
the top's whole sign-off beside the project's own checks, and last the
power breakdown. It started at 09:42 and ended at 11:45 UTC (about 123
minutes on 15 cores, with the partition's and the top's ``--release`` runs,
a scratch mutant run and a fresh-clone CI run beside it for part of the
time), with exit status 0 and the last line ``own checks: 0 of 11
failed``. The top's flow took about 30 minutes from its floorplan to its
GDS (detailed route 810 s, ECO 606 s).

Both DEF files were byte-equal to those of runs port_route_05 and
top_route_16 in the working checkout. The generated tables
doc/skew_schedule.rst and doc/hold_buffers.rst were written again and
equal the committed ones (the clone had no change after the run).

2 Verdicts
==========

========= ================ =========================================== =======
Level     Verdict          Checks                                      Time
========= ================ =========================================== =======
igb_port  SIGNOFF PASS     29 passed; not applicable: frozen, antenna, ~14 min
                           rebuilt, levels, faults
igb_top   SIGNOFF PASS     30 passed; not applicable: frozen, antenna, 87 min
                           rebuilt, faults
========= ================ =========================================== =======

At the top the constraint audit, shared by clocks, sdc, constrained and
exceptions, ended after 5,235 s at patience 5; drc ended at 4,233 s. The
levels check found the partition's own whole run of the same GDS passing,
each partition counted in the power with the 33.92 mW of that run, the
four goals of each level were met, and the record check found all 17
figures within 2% of runs/signoff.csv at both levels. The drc deck ran on
36 of the partition's 98 windows and on 215 of the top's 1,073.

Figures read by the sign-off (build/signoff/NAME/report.json):

============================= ======================== ========================
Figure                        igb_port                 igb_top
============================= ======================== ========================
setup, func, SS               +13.0 ps                 +32.2 ps
setup, func, TT / FF          +114.9 / +164.6 ps       +157.1 / +194.3 ps
hold, func, SS / TT / FF      +31.1 / +16.3 / +9.7 ps  +20.6 / +12.2 / +4.8 ps
hold, shift, FF               +10.5 ps                 +4.8 ps
worst slew, SS (limit 320)    269.6 ps                 315.6 ps
static IR drop, VDD / VSS     0.306% / 0.336%          1.39% / 1.50%
power, workload at TT         33.92 mW (goal 40.0)     345.28 mW (goal 405.0)
placed cells, cell area       22,612, 4,192.9 um2      60,012, 9,336.8 um2
                              (goal 4,250)             (goal 9,500)
router markers, drc           0, 0                     0, 0
mutants, control              93.3%, 85.0%             86.7%, 85.0%
coverage, lines / branches    99.7% / 99.3%            99.6% / 99.2%
throughput, workload run      552.7 Gb/s               552.7 Gb/s
timed endpoints               29,450                   59,910
============================= ======================== ========================

The top's mutant figure counts the extra bench (tests/gate_checks); by the
locked testbench alone the draw is caught at 83.3% (runs mutants_01 and
release_02).

3 Own checks
============

All eleven passed: check-floorplan and check-floorplan-top, the
partition's clock report, reset-x (24 runs in six parts), the scan shift
checks of the partition (after stitching and routed, 16 chains) and of the
top (88 chains), gating-compare (three seeds, about 20,600 core cycles
each, every port and SRAM access equal to release 1.0), flat timing (func setup +20.5 ps at SS, +178.4 ps at FF, hold +20.4 ps at SS,
+5.8 ps at FF; shift setup +473.8 ps at SS, +735.6 ps at FF, hold +20.4
and +5.8 ps), the skew schedule (port_macros -75.2 ps at SS and -38.4 ps
at FF, top_macros -82.0 and -41.6 ps), the hold-buffer shares (5.13% and
6.23%), and the power breakdown, which reproduced both levels' totals
(33.92 and 345.28 mW) to 0.001 mW with the class tables of run power_02.

``make survivor-proof`` joins the own checks from commit b9fd816 on, after
this commit; it passed on the same RTL (run mutants_01).

4 Result
========

``make signoff`` from a clean checkout of commit e8c3ab0 gives SIGNOFF
PASS at both levels with the goals of release 1.1 met, and the project's
own checks pass. The release runs and the hand-off on the same checkout
are recorded in release_02.
