..
   ==========================================================================
   top_signoff_02.rst
   Whole sign-off runs of the top on top_route_15
   ==========================================================================

===============================================
top_signoff_02: whole sign-off of top_route_15
===============================================

1 Runs
======

The top layout of run top_route_15 was judged whole three times, each with
the partition of run port_route_04:

a. in ``make signoff`` on a fresh clone of commit 22c18e2 (run
   clean_signoff_02), with the pending rows of top_route_09 and the default
   patience of 3;
b. in the working checkout at commit 15404e2 (pending list empty, patience
   5), with ``--record``, started five seconds after a whole run of the
   partition, which had emptied the partition's report folder;
c. in the working checkout at commit 5d6db7b, with ``--record``, started
   after the partition's whole run had ended with SIGNOFF PASS.

2 Results
=========

======================== ========================= =========================
Check                    a (clean_signoff_02)      b
======================== ========================= =========================
slack, electrical,       each failed on its        pass
routing, drc             pending row only
clocks, sdc,             time-out of the audit     pass (the audit took
constrained, exceptions  after 60 minutes          76 minutes)
levels                   partition's report FAIL   no run of the partition's
                                                   GDS
record                   stale figures             written (--record)
others (20)              pass                      pass
======================== ========================= =========================

Run b passed 28 checks and failed levels alone: it looked for the
partition's report while the partition's own run, started five seconds
before it, had emptied that folder. Its power check, which also reads the
partition's report, then left the four partitions out and read 266.5 mW,
against 436.4 mW in run a with them. ``make signoff`` now starts the top's
sign-off only after the partition's has ended.

Figures read by the sign-off on this layout (runs a and b agree):

============================= ==================================================
Figure                        Value
============================= ==================================================
setup at SS                   +26.7 ps, u_grant.fifo_head[32] to
                              u_payload.pair_write_data[2021]
setup at TT / FF              +243.0 ps / +306.8 ps on register paths;
                              +198.2 ps / +254.6 ps at the fabric outputs,
                              the figures' worst
hold at FF, func and shift    +4.4 ps, u_egress.fab_tx_data[312] to
                              u_egress.fab_tx_data[289] (SI)
min period at SS              +18.4 ps at u_port0/core_clk
slew, load                    0 pins over; worst slew 301 ps against 320 at SS
routing and lvs               0 shorts, 0 opens of 67,582 signal nets
drc                           0 on 258 rules, 215 of 1,073 windows
static IR drop                VDD 1.49%, VSS 2.17% against 2.5%
power                         436.4 mW on the workload run, func, TT (run a)
mutants                       26 of 30 (86.7%), control 17 of 20 (85%)
coverage                      99.6% lines, 99.2% branches
timed endpoints               59,830 (55,862 on top_route_09)
============================= ==================================================

3 Power
=======

The estimate rose from 258.7 mW on top_route_06 to 429.5 mW on
top_route_09 (record top_signoff_01). Run b shows the cause: with no
report of the partition's own run at hand, the power check counts the top
alone. Its 266.5 mW on top_route_15 is run a's 436.4 mW less four times
the partition's 42.48 mW (port_signoff_02), to 0.1 mW. On top_route_06 the
levels check had failed in the same way (the partition's GDS had no run of
its own in that build), and the rise to top_route_09, 170.8 mW, is four
partitions' worth within 0.9 mW. The builds of those runs are gone, so
that step rests on their figures alone.

On top_route_15 the 436.4 mW equal, to 0.1 mW, the sum of the power
check's instance report (111.5 mW, of which 71.4 mW in the SRAMs' own
Liberty power), the limits' fixed SRAM powers (16 x 8, 4 x 6 and 3 mW,
155 mW) and four partitions (4 x 42.48 mW). The SRAMs thus seem to count
twice, once by their views and once by the fixed powers. No limit bounds
the total; the figure is the sign-off's estimate and is given as it
stands.

4 Run c
=======

Run c judged the same layouts once the partition's whole run had ended
with SIGNOFF PASS, and wrote the 15 figures to runs/signoff.csv. It took
91 minutes, 70 of them in the constraint audit.

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 5470 s
   PASS  clocks       10 of 10 items passed, 5471 s
   PASS  constrained  19 of 19 items passed, 5472 s
   PASS  sdc          25 of 25 items passed, 5473 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_egress_gbps=552.7 bench_cycles=3378 synth_cells=39260
     die_area_um2=1.0268e+05 core_area_um2=1.0268e+05 cell_area_um2=10329
     wire_length_um=1.6245e+06 power_mw=436.4 period_ns=0.8889
     setup_slack_ns=0.026716 hold_slack_ns=0.00443 timed_endpoints=59830
     exceptions=8 excepted_endpoints=40 max_delays_ns=1.8889
   SIGNOFF PASS igb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal those of runs a and b, and its power, 436.4 mW, that of
run a with the partitions. ``make signoff`` from a clean checkout has not
yet been run on the commit that holds this record.
