..
   ==========================================================================
   relayout_signoff_02.rst
   Sign-off of release 1.5's rebuilt top
   ==========================================================================

==================================================
relayout_signoff_02: release 1.5's top signed off
==================================================

1 Runs
======

``signoff run signoff/igb_top_relayout.toml -j 4 -D build=build/relayout
--record`` ran in the working checkout on pass B of run top_relayout_02
(the files of ab4a35a), with release 1.5's patched sources, and gave
SIGNOFF PASS in 74 minutes. The partition is release 1.3's spare'd
layout, whose own sign-off with release 1.5's bench passed in run
relayout_signoff_01 and is run again by ``make signoff`` (section 3).

An earlier start of the same run on pass A was stopped once its
electrical item had failed on rebuffer4308/A at 320.2 ps (run
top_relayout_02, section 3), and another on pass B was stopped at its
design item, because the build's source copy then held no bench: the
folder of pass B had been built without ``make relayout-sources``.

2 Top
=====

The items and the figures of the run are given below.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 997 s
   PASS  slack        42 of 42 items passed, 998 s
   PASS  drc          3 of 3 items passed, 3070 s
   PASS  mutants      2 of 2 items passed, 3445 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS igb_top_relayout: 30 passed; not applicable: antenna, rebuilt, faults, record

=================================== ======================================
Figure                              igb_top_relayout
=================================== ======================================
setup at SS, TT, FF, func           +44.1, +234.0, +270.1 ps
hold at FF, func and shift          +4.1 ps, +4.1 ps
hold at SS                          +15.6 ps
worst slew at SS                    297.3 ps (rebuffer4004/A), limit 320
worst flop clock slew at TT         42.3 ps (spare_03_flop0/CLK), limit 60
clock skew                          45.5 ps
power at TT, workload               346.37 mW (goal 405.0 mW)
cell area                           9,493.0 um2 (goal 9,500 um2)
placed cells                        59,978, of them 823 spares
static IR drop                      VDD 1.31%, VSS 1.51%
coverage, lines and branches        99.6%, 99.5%
mutants, all and control            86.7% (26 of 30), 85.0% (17 of 20)
drc and router markers              0 and 0
throughput, workload run            550.7 Gb/s
=================================== ======================================

The frozen item found no cell of the routed top removed, moved or
resized by the spare stage. The mutant draw and its survivors (7, 28, 29
and 31) are those of run relayout_signoff_01, since the RTL and the bench
are the same, and the design's bench alone catches 83.3% of them there,
which a release run judges against 85%. The run wrote its figures to
runs/signoff.csv in place of those of the failing run.

3 Fresh clone
=============

A fresh clone of ab4a35a built both levels' layouts in 9 minutes 37
seconds, byte for byte those of the working runs (the spare'd
partition's DEF, the top's synthesized netlist and its routed and spare'd
DEFs; the top's GDS differs in its header, as every stream does). The
clone was then brought to f7acb1b, whose later commits change no input of
the layout, and ``make signoff`` ran there from 01:55 to 03:20 UTC
(5,097 s), finding every layout stage up to date. Its verdicts:

.. code-block:: text

   SIGNOFF PASS igb_port_relayout: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS igb_top_relayout: 31 passed; not applicable: antenna, rebuilt, faults
   own checks: 0 of 16 failed

The top's record item compared its 17 figures with those of the working
run in runs/signoff.csv and found them equal. The partition's figures are
those of run relayout_signoff_01: setup +13.0, +114.5 and +164.7 ps at
SS, TT and FF, hold +9.8 ps (func) and +10.6 ps (shift) at FF, 34.11 mW,
4,230.0 um2. The own checks passed on the new top: the spare check
(reach 36.88 um against 45), its failing inputs, the equivalence of the
spare'd top with the patched RTL, the floorplan checks (channels 5.40 to
7.56 um), the four-state reset check, the scan shift checks, the survivor
proof, flat timing (func setup +30.8 ps at SS and hold +4.3 ps at FF,
shift hold +15.8 ps at SS and +4.3 ps at FF), the skew schedule and the
hold buffer share (4.85%). The skew schedule's and hold buffer table's
generator broke their tables on the new top's longer names, so both were
written again on the same clone after d5c09f4's fix and committed.

4 Release runs, hand-off and CI
===============================

Each release run had its own output folder on the same clone, beside
``make signoff``, with an OOM score of 1000 (``choom -n 1000``). The
memory in use read 33 to 35 of 47 GB while two top runs went side by
side, and nothing was killed.

================= ============================================== =========
Configuration     Verdict                                        Time
================= ============================================== =========
igb_port_relayout SIGNOFF PASS, 30 passed; release true, nothing 13 min
                  unrun; mutants 93.3% and 85.0%
igb_top_relayout  SIGNOFF FAIL, 30 passed, failed: mutants;      68 min
                  release true, nothing unrun; 83.3% (25 of 30)
================= ============================================== =========

At a release the top's mutants are judged by the design's bench alone,
which leaves survivors 7, 14, 28, 29 and 31. Survivor 14 holds the test
pin of partition 1's rx FIFO SRAM 3 write gate at 1, the same mutant as
in releases 1.1 to 1.4, which the extra bench catches and the project's
own proof (``make survivor-proof``) shows changes no output; the sign-off
command's own analysis of it gives no verdict (README, Pending).

``make relayout-handoff`` on a fresh clone of 67ceaf9, with the same
layout files, passed its model, abstract and SDC checks in 157 s
(integration notes, section 12.7). ``make ci`` on a fresh clone of
f7acb1b with an empty HOME passed 12 of 12 steps in 19 minutes 48
seconds, beside ``make signoff`` on the other clone, and on a fresh clone
of 4d45d24, where release 1.4's configuration step had left the list, 11
of 11 in 19 minutes 39 seconds.

