..
   ==========================================================================
   relayout_signoff_01.rst
   Sign-off runs of release 1.5's partition and new top
   ==========================================================================

==========================================================
relayout_signoff_01: release 1.5's sign-off, one pin short
==========================================================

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

``signoff run signoff/igb_top_relayout.toml -j 4 --record`` failed on its
electrical item alone:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 794 s
           fail slew/func/SS: 1 pins over; worst rebuffer4308/A 0.3202 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst rebuffer4308/A 0.3202 ns (at most 0.32)

The other items that had ended by the time of this record passed: lock,
size, structure, equiv, placement, crossings, design, frozen, coverage,
bench, rtl, lvs, grid, parasitics, slack, corners, power, macros, ir,
gatesim, drc and mutants. The flow's own final report of the spare'd top
has another pin over the limit, rebuffer12294/A at 322.5 ps, which the
fill and the spare stage moved after the routed limit repair, which
repairs only the pins over the limit in its own extraction.

4 Not done
==========

The routed limit repair was run once more with a target of 310 ps. It
changed so many drivers that the global route that follows overflowed
(2,531% near (68.4, 272.5) um) and the stage stopped, so that layout was
set aside and no target closer to the limit was tried. ``make
signoff-relayout`` was not run on a fresh clone, and no release run was
made.
