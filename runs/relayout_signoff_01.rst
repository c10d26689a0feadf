..
   ==========================================================================
   relayout_signoff_01.rst
   Sign-off runs of release 1.5's partition and new top
   ==========================================================================

===========================================================
relayout_signoff_01: release 1.5's sign-off, two pins short
===========================================================

1 Runs
======

Both sign-offs ran in the working checkout at four threads with
``--record``, on the layouts that the files of d57a504 build: release
1.3's spare'd partition, and run 12 of top_relayout_01 with its spare
stage. A fresh clone of d57a504 rebuilt the spare'd partition's DEF, the
top's synthesized netlist and its routed and spare'd DEFs byte for byte in
9 minutes 43 seconds, and ran ``make relayout-checks`` there (15 of 15
passed in 4 minutes 41 seconds). Before them, the function items alone
(``--only lock,design,bench,coverage,mutants``) had passed at the top on
the same sources.

2 Partition
===========

``signoff run signoff/igb_port_relayout.toml -j 4 --record`` gave SIGNOFF
PASS, 29 passed, in about 12 minutes. Its figures equal release 1.4's but
for the power, which follows the workload under the changed top.

=================================== ======================================
Figure                              igb_port_relayout
=================================== ======================================
setup at SS, func                   +13.0 ps
hold at FF, func and shift          +9.8 ps, +10.6 ps
power at TT, workload               34.11 mW (release 1.4: 34.07 mW)
cell area                           4,230.0 um2
static IR drop                      0.336%
coverage, lines and branches        100%, 100%
mutants, all and control            93.3% (28 of 30), 85.0% (17 of 20)
throughput, workload run            550.7 Gb/s
=================================== ======================================

3 Top
=====

``signoff run signoff/igb_top_relayout.toml -j 4 --record`` gave SIGNOFF
FAIL in 67 minutes: 28 items passed, and two failed, each on one pin by a
hair.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 794 s
           fail slew/func/SS: 1 pins over; worst rebuffer4308/A 0.3202 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst rebuffer4308/A 0.3202 ns (at most 0.32)
   FAIL  clocks       8 of 10 items passed, 3996 s
           fail slew/func/TT: 60.008 ps (at most 60), g_ingress[1].u_ingress.header_beat0[207]$_DFF_P_/CLK; 1 of 12467 pins over
           fail slew/shift/TT: 60.008 ps (at most 60), g_ingress[1].u_ingress.header_beat0[207]$_DFF_P_/CLK; 1 of 12467 pins over

The first pin is a data pin 0.2 ps over the kit's 320 ps at SS, and the
second a clock pin of ingress 1's header beat 0 register, behind its
clock gate, 0.008 ps over the 60 ps clock slew limit at TT. The flow's own
final report of the spare'd top has another data pin over the limit,
rebuffer12294/A at 322.5 ps. The routed limit repair, which repairs only
the pins over the limit in its own extraction, ran before the fill and
the spare stage moved these slews. Every other item passed, among them
the goals, as below.

=================================== ======================================
Figure                              igb_top_relayout
=================================== ======================================
setup at SS, TT, FF, func           +44.4, +229.2, +271.1 ps
hold at FF, func and shift          +4.1 ps, +4.1 ps
hold at SS                          +15.6 ps
power at TT, workload               346.38 mW (goal 405.0 mW)
cell area                           9,489.5 um2 (goal 9,500 um2)
placed cells                        59,932, of them 823 spares
static IR drop                      1.51% at worst
clock skew                          45.5 ps
coverage, lines and branches        99.6%, 99.5%
mutants, all and control            86.7% (26 of 30), 85.0% (17 of 20)
drc and router markers              0 and 0
throughput, workload run            550.7 Gb/s
=================================== ======================================

The mutant draw is release 1.5's: the design's bench alone catches 83.3%
(survivors 7, 28, 29 and 31 of its draw), which a release run would judge
against 85%, as it did for release 1.4. Both runs wrote their figures to
runs/signoff.csv, the top's from this failing run.

4 Not done
==========

The routed limit repair was run twice more with a tighter target, in
scratch builds. Both runs wrote the target in nanoseconds (0.310 and
0.318) where the libraries count picoseconds, so the repair aimed at a
third of a picosecond, changed nearly every driver (97,064 halfway
buffers in the second run), and stopped when the global route that
follows overflowed (2,531% near (68.4, 272.5) um). A third run, at
316 ps in a scratch build of a fresh clone, changed 40 cells in the ECO
stage and 5 in the shift stage, left no pin over the limit in the flow's
reports and 9,491.0 um2 with the spares, and the sign-off's electrical
item (``--only electrical,slack``) still read rebuffer4308/A at 320.2 ps:
the flow and the sign-off differ on that pin by more than 4 ps. No repair
of the clock pin's slew was made, and neither pin was mended on the
routed database. ``make signoff-relayout`` was not run
on a fresh clone, and no release run was made.
