..
   ==========================================================================
   top_signoff_03.rst
   Whole sign-off run of the top on top_route_16
   ==========================================================================

===============================================
top_signoff_03: whole sign-off of top_route_16
===============================================

1 Run
=====

The top layout of run top_route_16 was judged whole in the working
checkout, at the commit that holds this record less the record itself,
with the partition of run port_route_05 after the partition's whole run
with ``--record`` (so_port_13) had ended with SIGNOFF PASS:
``signoff run signoff/igb_top.toml -j 4 --record``. It took 80 minutes,
the last 60 of them in the constraint audit on one thread. An
earlier start of the same run was stopped after its power check: the
partition's GDS had been streamed again after the partition's sign-off,
with the same DEF, and the stream is not byte for byte the same, so the
top found no run of the partition on that GDS and counted the partitions
with no power. The GDS that the partition's run had judged was put back
before this run.

2 Results
=========

The run passed 29 checks. Its lines, as printed:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  structure    6 of 6 items passed, 51 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 88 s
   PASS  equiv        6 of 6 items passed, 97 s
   PASS  placement    4 of 4 items passed, 151 s
   PASS  crossings    4 of 4 items passed, 167 s
   PASS  rtl          6 of 6 items passed, 442 s
   PASS  coverage     3 of 3 items passed, 499 s
   PASS  lvs          7 of 7 items passed, 576 s
   PASS  grid         7 of 7 items passed, 856 s
   PASS  bench        20 of 20 items passed, 899 s
   PASS  electrical   13 of 13 items passed, 1176 s
   PASS  parasitics   3 of 3 items passed, 1179 s
   PASS  slack        42 of 42 items passed, 1182 s
   PASS  corners      11 of 11 items passed, 1182 s
   PASS  power        7 of 7 items passed, 1417 s
   PASS  ir           2 of 2 items passed, 1750 s
   PASS  macros       19 of 19 items passed, 2079 s
   PASS  gatesim      24 of 24 items passed, 2181 s
   PASS  drc          3 of 3 items passed, 4022 s
   PASS  routing      6 of 6 items passed, 4672 s
   PASS  mutants      2 of 2 items passed, 4786 s
   PASS  clocks       10 of 10 items passed, 4818 s
   PASS  exceptions   3 of 3 items passed, 4818 s
   PASS  constrained  19 of 19 items passed, 4818 s
   PASS  sdc          25 of 25 items passed, 4820 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS igb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures read by the sign-off on this layout, with top_signoff_02's on
top_route_15 beside them:

============================= ==================== ====================
Figure                        top_route_15         top_route_16
============================= ==================== ====================
setup at SS / TT / FF (ps)    +26.7 / +198.2 /     +32.2 / +157.1 /
                              +254.6               +194.3
hold at FF, func and shift    +4.4                 +4.8
worst slew at SS (ps)         301 against 320      315.6 against 320
static IR drop VDD / VSS      1.49% / 2.17%        1.39% / 1.50%
power (mW)                    436.40               345.28
cell area (um2)               10,328.5             9,336.8
placed cells                  61,634               60,012
mutants, all and control      86.7%, 85.0%         86.7%, 85.0%
coverage, lines and branches  99.6%, 99.2%         99.6%, 99.2%
drc                           0 on 258 rules       0 on 258 rules
router markers, lvs           0, pass              0, pass
timed endpoints               59,830               59,910
============================= ==================== ====================

The goals of release 1.1 passed: power_mw 345.28 against at most 405.0 and
cell_area_um2 9,336.8 against at most 9,500. The drop fell with the new
power sources and the lower power (worst VSS at u_port3, VDD at an rx
clock buffer by the east edge).

3 Mutants
=========

The mutant check counts the extra bench (tests/gate_checks) with the locked
one: 26 of 30 caught. It notes that by the design's own bench alone the
draw is caught at 83.3% (25 of 30), which is what binds at a release. The
one survivor that the extra bench catches is the test pin of an rx FIFO
write gate stuck at 1 (u_port1.u_fifo.g_ram[3].u_write_gate), which leaves
the gate open and changes power alone. The same check with ``--only
mutants`` (so_top_mut) gave the same figures.

4 Record
========

The 15 figures of this run were written to runs/signoff.csv, beside the
partition's of run so_port_13. ``make signoff`` from a clean checkout has
not yet been run on the commit that holds this record.
