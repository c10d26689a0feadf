..
   ==========================================================================
   clean_signoff_07.rst
   make signoff of release 1.4 from a clean checkout
   ==========================================================================

=================================================
clean_signoff_07: make signoff on a fresh clone
=================================================

1 Run
=====

``make signoff`` ran on a fresh clone of commit fd0c7a1 with an empty
build folder, from 10:53 to 13:25 UTC (9,101 s on 15 cores, beside the
working checkout's sign-off of the top and two runs of ``make ci``). It
synthesized both levels, the patched RTL and the fixed top, rebuilt
release 1.1's layouts and checked their DEFs against ``eco/base.sha256``
(``igb_port.def: OK``, ``igb_top.def: OK``), ran both tag ECO stages and
checked their DEFs against ``eco/tag.sha256`` (both OK), ran the spare
stage of both levels and the ECO of release 1.4 on the spare'd top, signed
off the partition beside the top's rebuild, then signed off the top beside
the project's own checks. The spare'd partition's DEF and the ECO'd top's
DEF were byte-equal to those of the working checkout (runs port_spare_01
and top_fix_01).

The clone was pulled twice while it ran. At 11:10, before its own checks,
it took commit 1c8e9b5, whose proof of the ECO'd top renames the 58
changed registers in its copy of the netlist. At 12:50 it took commit
aff8d7b, with the top's record rows from the working checkout's sign-off
and the pending row of the top's mutant item, while its top's sign-off
ran and before that sign-off reached its record check. The row came after
the sign-off had read the pending list, so its verdict does not count it.

2 Verdicts
==========

The verdicts and the figures that the sign-off read are given below.

========== ================ =========================================== =======
Level      Verdict          Checks                                      Time
========== ================ =========================================== =======
igb_port   SIGNOFF PASS     30 passed; not applicable: antenna,         ~20 min
_fix                        rebuilt, levels, faults
igb_top    SIGNOFF FAIL     30 passed; failed: mutants; not             ~110 min
_fix                        applicable: antenna, rebuilt, faults
========== ================ =========================================== =======

The sign-off's lines of the top's failing item:

::

   FAIL  mutants      1 of 2 items passed, 5303 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 3 set aside)
           note: all: 80.0% by the design's own bench alone, which is what binds at a release

============================= ======================== ========================
Figure                        igb_port_fix             igb_top_fix
============================= ======================== ========================
setup, func, SS               +13.0 ps                 +32.0 ps
hold, func, FF                +9.8 ps                  +4.8 ps
power, workload at TT         34.07 mW (goal 40.0)     346.24 mW (goal 405.0)
cell area                     4,230.0 um2 (goal 4,250) 9,440.2 um2 (goal 9,500)
cells added, removed, moved   308, 0, 0 (spares)       80, 0, 0
mutants, all / control        93.3% / 85.0%            83.3% / 85.0%
============================= ======================== ========================

The frozen check passed at the top (placement, clock tree, pins, pin order
and outline of release 1.3's spare'd top kept), the goals were met, the
levels check found the partition's run of the same GDS passing, and the
record check found every figure within 2% of runs/signoff.csv.

3 Own checks
============

All 17 passed (``own checks: 0 of 17 failed``): the spare check of both
levels and its three bad DEFs, the ECO'd top's proof against the fixed RTL
and the partition's against release 1.2's, the floorplan checks, the
partition's clock report, reset-x (0 of 6 parts failed), the scan shift
checks of both levels, the lockstep comparison against release 1.0 with
the changed units taken in (3 seeds), the survivor proof, flat timing in
both modes, the skew schedule and the hold buffer shares, whose generated
tables came out equal to the committed ones, and the power breakdown.

4 Hand-off and what was not run
===============================

``make fix-handoff`` on this checkout, pulled to f837d6c, built the
hand-off set and passed the model check (2,644 pins, worst -3.2 ps setup
and +2.6 ps hold at SS, none over 12 ps), the abstract check (711 pins)
and the SDC check. The release runs (``--release``) were not run.
