..
   ==========================================================================
   clean_signoff_05.rst
   make signoff of release 1.2 from a clean checkout of commit 55f70ad
   ==========================================================================

=================================================
clean_signoff_05: make signoff on a fresh clone
=================================================

1 Run
=====

``make signoff`` ran on a fresh clone of commit 55f70ad with an empty build
folder, from 14:57 to 17:08 UTC (7,884 s on 15 cores, with the partition's
and the top's ``--release`` runs and a fresh-clone CI run beside it for
part of the time). It synthesized both levels and the patched RTL, rebuilt
release 1.1's layouts, checked their DEFs against ``eco/base.sha256``
(``igb_port.def: OK``, ``igb_top.def: OK``), ran the ECO stage of the
partition and signed it off beside the rebuild of the top, ran the top's
ECO stage, then signed off the top beside the equivalence proofs and the
own checks on the ECO'd layouts. The base levels' own sign-off is release
1.1's (clean_signoff_04) and was not run.

The ECO'd DEFs were byte-equal to those of runs port_eco_01 and
top_eco_01 in the working checkout, and the generated tables
doc/skew_schedule.rst and doc/hold_buffers.rst came out equal to the
committed ones. In the top's rebuild the detailed route took 996 s and
release 1.1's own ECO stage 636 s.

The run ended with exit status 2 and ``own checks: 1 of 16 failed``: the
ECO's power breakdown stopped on a missing input
(``build/cells/igb_port.cells.rpt.cells``), since it looked for the cell
classes where release 1.1's check writes them and not in the ECO's
folder. Commit 79f139d gives it the ECO's folder; ``make
eco-power-breakdown`` on the same checkout, pulled to 79f139d, then passed
and reconciled both levels' totals to 0.000 mW.

2 Verdicts
==========

========= ================ =========================================== =======
Level     Verdict          Checks                                      Time
========= ================ =========================================== =======
igb_port  SIGNOFF PASS     30 passed; not applicable: antenna,         not kept
_eco                       rebuilt, levels, faults
igb_top   SIGNOFF PASS     31 passed; not applicable: antenna,         ~96 min
_eco                       rebuilt, faults
========= ================ =========================================== =======

The frozen check passed at both levels (placement, clock tree, pins, pin
order and outline unchanged; the removed gates allowed by their
exceptions), the ECO goals were met (14 and 12 cells added, none moved),
the levels check found the partition's ECO run of the same GDS passing,
and the record check found every figure within 2% of runs/signoff.csv
(15 at the partition, 17 at the top). The top's constraint audit ended at
5,723 s.

Figures read by the sign-off:

============================= ======================== ========================
Figure                        igb_port_eco             igb_top_eco
============================= ======================== ========================
setup, func, SS               +12.1 ps                 +32.2 ps
hold, func, FF                +9.7 ps                  +4.8 ps
power, workload at TT         33.93 mW (goal 40.0)     345.29 mW (goal 405.0)
cell area                     4,193.6 um2 (goal 4,250) 9,337.3 um2 (goal 9,500)
cells added, removed, moved   14, 5, 0                 12, 7, 0
nets rerouted                 39                       40
coverage, lines / branches    100% / 100%              99.6% / 99.5%
mutants, all / control        93.3% / 85.0%            86.7% / 85.0%
============================= ======================== ========================

The top's mutant figure counts the extra bench. By the design's own bench
alone, which binds at a release, its draw is caught at 83.3%: the note of
the mutants check names four survivors (8, 28, 29 and 31), none of which
changes an output of the top in the twelve runs (patched tb/README.rst,
section 3.3). The fifth at a release is number 14, which the extra bench
alone catches (release_04).

3 Own checks
============

Fifteen of sixteen passed in the run: eco-equiv-port and eco-equiv-top
(equivalent), eco-pair (equivalent register by register at both levels),
eco-equiv-fails (not equivalent to release 1.1's synthesized netlists, 16
points at each level, all fed by the tag decode), the floorplan checks of
both ECO'd DEFs, the partition's clock report, reset-x (0 of 6 parts
failed), the scan shift checks of both levels, gating-compare (3 seeds),
survivor-proof, flat timing in both modes, the skew schedule and the hold
buffers. The power breakdown failed and passed after its fix (section 1).
