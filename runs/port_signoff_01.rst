..
   ==========================================================================
   port_signoff_01.rst
   Whole sign-off run of the port partition
   ==========================================================================

=======================================
port_signoff_01: igb_port signed off
=======================================

1 Run
=====

The routed partition of run port_route_02 was judged by the whole sign-off
run, ``signoff run signoff/igb_port.toml -j 4 --record``, at commit
532c447 with the testbench change of commit e6c5882. The previous whole run
had left gate simulation open, because every run stopped at the top's
header-store assertion from the all-ones start state. The bench's resets
were held low from time zero, which gave the reset synchronizers no
asynchronous edge before the first clock edge. With the resets falling at
0.05 ns, gate simulation passed 24 of 24 items.

2 Verdict
=========

The lines below are the run's check summary.

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 17 s
   PASS  structure    7 of 7 items passed, 23 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  grid         7 of 7 items passed, 24 s
   PASS  design       14 of 14 items passed, 34 s
   PASS  lvs          7 of 7 items passed, 73 s
   PASS  equiv        6 of 6 items passed, 78 s
   PASS  crossings    7 of 7 items passed, 79 s
   PASS  macros       7 of 7 items passed, 276 s
   PASS  rtl          7 of 7 items passed, 340 s
   PASS  bench        16 of 16 items passed, 341 s
   PASS  power        4 of 4 items passed, 357 s
   PASS  parasitics   3 of 3 items passed, 392 s
   PASS  electrical   13 of 13 items passed, 392 s
   PASS  slack        42 of 42 items passed, 392 s
   PASS  corners      11 of 11 items passed, 392 s
   PASS  routing      6 of 6 items passed, 396 s
   PASS  clocks       13 of 13 items passed, 584 s
   PASS  constrained  19 of 19 items passed, 584 s
   PASS  exceptions   3 of 3 items passed, 584 s
   PASS  sdc          21 of 21 items passed, 584 s
   PASS  ir           2 of 2 items passed, 590 s
   PASS  coverage     3 of 3 items passed, 590 s
   PASS  gatesim      24 of 24 items passed, 667 s
   PASS  drc          3 of 3 items passed, 706 s
   PASS  mutants      2 of 2 items passed, 799 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS igb_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

3 Figures
=========

The main figures of the run are listed below.

====================== =========================== ===========================
Figure                 Value                       Limit
====================== =========================== ===========================
setup slack, SS        +25.8 ps                    0
hold slack, FF         +10.4 ps                    0
clock skew             17.1 ps                     80 ps in a partition
clock latency, SS      170 ps                      215 ps inside the partition
clock pin slew, TT     33.5 ps                     60 ps
static drop            0.443%                      0.5% (partition share)
router and DRC markers 0 and 0                     0
die                    65.34 x 130.68 um           2:1 rectangle
utilization            64.8%                       53% at the start
placed cells           23,562                      none
coverage               99.7% lines, 99.4% branches 90%
mutants                90.0%, control 85.0%        85%, 70%
power, workload at TT  42.6 mW                     none
====================== =========================== ===========================

Not run here: ``make signoff`` from a clean checkout, which rebuilds every
stage before the check. The whole run judged the databases in ``build/``
made by the stage targets of ``flow/flow.mk``.
