..
   ==========================================================================
   clean_signoff_06.rst
   make signoff of release 1.3 from a clean checkout of commit 91fa85d
   ==========================================================================

=================================================
clean_signoff_06: make signoff on a fresh clone
=================================================

1 Run
=====

``make signoff`` ran on a fresh clone of commit 91fa85d with an empty build
folder, from 23:22 to 01:55 UTC (9,181 s on 15 cores, with the working
checkout's sign-off of the top and the partition's ``--release`` run
beside it for part of the time). It synthesized both levels and the
patched RTL, rebuilt release 1.1's layouts and checked their DEFs against
``eco/base.sha256`` (``igb_port.def: OK``, ``igb_top.def: OK``), ran both
tag ECO stages and checked their DEFs against ``eco/tag.sha256`` (both
OK), ran the spare stage of the partition and signed it off beside the
rebuild of the top, the top's ECO and the top's spare stage, then signed
off the top beside the project's own checks on the spare'd layouts. The
ECO configurations' own sign-off is release 1.2's (clean_signoff_05) and
was not run.

The spare'd DEFs were byte-equal to those of runs port_spare_01 and
top_spare_01 in the working checkout. The working checkout's sign-off of
the top ran on those same layouts and wrote the top's record row; the
clone was pulled to commit 2673235 at 00:55, while its top's sign-off
ran and before that sign-off reached its record check. Since 91fa85d that
commit changed runs/signoff.csv and three documents, and nothing that a
build or a check other than the record reads.

2 Verdicts
==========

The verdicts and the figures that the sign-off read are given below.

========= ================ =========================================== =======
Level     Verdict          Checks                                      Time
========= ================ =========================================== =======
igb_port  SIGNOFF PASS     30 passed; not applicable: antenna,         ~17 min
_spares                    rebuilt, levels, faults
igb_top   SIGNOFF PASS     31 passed; not applicable: antenna,         ~113 min
_spares                    rebuilt, faults
========= ================ =========================================== =======

The frozen check passed at both levels (placement, clock tree, pins, pin
order, outline and logic unchanged, the spare flops allowed by their
pattern), the goals were met (308 and 823 spares counted as added, 22,955
and 60,910 placed cells, none removed, moved or resized), the levels
check found the partition's spare run of the same GDS passing, and the
record check found every figure within 2% of runs/signoff.csv.

============================= ======================== ========================
Figure                        igb_port_spares          igb_top_spares
============================= ======================== ========================
setup, func, SS               +13.0 ps                 +32.2 ps
hold, func, FF                +9.8 ps                  +4.8 ps
power, workload at TT         33.97 mW (goal 40.0)     345.51 mW (goal 405.0)
cell area                     4,230.0 um2 (goal 4,250) 9,433.2 um2 (goal 9,500)
static IR drop, VDD and VSS   0.306%, 0.336%           1.39%, 1.50%
cells added, removed, moved   308, 0, 0                823, 0, 0
nets rerouted                 77                       404
coverage, lines / branches    100% / 100%              99.6% / 99.5%
mutants, all / control        93.3% / 85.0%            86.7% / 85.0%
============================= ======================== ========================

3 Own checks
============

All 16 passed (``own checks: 0 of 16 failed``, exit status 0):

* the spare check of both levels (``spare check: PASS``), and the spare
  check failing on each of its three bad DEFs;
* equivalence of each spare'd netlist with the patched RTL (exit 0 at
  both levels);
* the floorplan checks of both spare'd DEFs (the partition's utilization
  64.4% against its ceiling of 65%), and the partition's clock report;
* reset-x (0 of 6 parts failed), the scan shift checks of both levels
  (22 and 53 spare flops kept off the chains, none on one), the lockstep
  comparison of the clock gates (3 seeds), the survivor proof;
* flat timing in both modes, the skew schedule and the hold buffer
  shares, whose generated tables came out equal to the committed ones;
* the power breakdown, which reconciled both levels' totals (33.97 and
  345.5 mW) and put the spare cells in a class of their own at 0.03 mW in
  the partition and 0.04 mW at the top.

The top's mutant figure counts the extra bench. Its note gives 83.3% by
the design's own bench alone, which binds at a release, as in release
1.2 (run release_05).
