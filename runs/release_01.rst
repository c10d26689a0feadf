..
   ==========================================================================
   release_01.rst
   Release runs of both levels on the checkout of run clean_signoff_03
   ==========================================================================

=========================================
release_01: release 1.0 of commit 1a5f860
=========================================

1 Runs
======

On the fresh clone of commit 1a5f860 in which ``make signoff`` had built
and judged both levels (run clean_signoff_03):

a. ``signoff run signoff/igb_port.toml -j 4 --release --out
   build/signoff_release/igb_port``, started at 21:59 UTC, once the
   partition's whole run in ``make signoff`` had ended with SIGNOFF PASS;
b. ``signoff run signoff/igb_top.toml -j 4 --release --out
   build/signoff_release/igb_top``, started at 23:15 UTC, once ``make
   signoff`` had ended with SIGNOFF PASS at both levels and its own checks
   had passed; it ended at 00:38 UTC;
c. ``make handoff`` on the same checkout, after run b;
d. ``make check-sdc`` of commit 5e2bd97 (which ``make handoff`` runs from
   that commit on), run from the working checkout on the hand-off set that
   run c wrote, and ``make check-abstract`` on the top's LEF and GDS.

2 Verdicts
==========

========= ================ ==================================================
Level     Verdict          Checks
========= ================ ==================================================
igb_port  SIGNOFF PASS     29 passed; not applicable: frozen, antenna,
                           rebuilt, levels, faults (report.json: release
                           true, nothing left unrun)
igb_top   SIGNOFF PASS     30 passed; not applicable: frozen, antenna,
                           rebuilt, faults (report.json: release true,
                           nothing left unrun)
========= ================ ==================================================

Every figure of both reports equals that of the same level's run in
``make signoff`` on this checkout, except the bench's simulation time. The
top's run, as printed (the last column is the time at which each check
ended, in seconds from the start):

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    6 of 6 items passed, 47 s
   PASS  design       14 of 14 items passed, 54 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 80 s
   PASS  bench        20 of 20 items passed, 156 s
   PASS  crossings    4 of 4 items passed, 167 s
   PASS  rtl          6 of 6 items passed, 193 s
   PASS  coverage     3 of 3 items passed, 206 s
   PASS  placement    4 of 4 items passed, 206 s
   PASS  grid         7 of 7 items passed, 514 s
   PASS  lvs          7 of 7 items passed, 534 s
   PASS  parasitics   3 of 3 items passed, 881 s
   PASS  electrical   13 of 13 items passed, 881 s
   PASS  slack        42 of 42 items passed, 883 s
   PASS  corners      11 of 11 items passed, 883 s
   PASS  power        7 of 7 items passed, 1024 s
   PASS  macros       19 of 19 items passed, 1392 s
   PASS  ir           2 of 2 items passed, 1548 s
   PASS  gatesim      24 of 24 items passed, 1764 s
   PASS  drc          3 of 3 items passed, 4057 s
   PASS  routing      6 of 6 items passed, 4338 s
   PASS  mutants      2 of 2 items passed, 4550 s
   PASS  exceptions   3 of 3 items passed, 4935 s
   PASS  constrained  19 of 19 items passed, 4936 s
   PASS  clocks       10 of 10 items passed, 4936 s
   PASS  sdc          25 of 25 items passed, 4937 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=436.4 period_ns=0.8889 setup_slack_ns=0.026716
            hold_slack_ns=0.00443 timed_endpoints=59830 ...
   SIGNOFF PASS igb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Among the top's notes: the deck ran on 215 of the die's 1,073 windows, and
163,834 markers lie in 16 rules that stock blocks break too and are not
judged; ASAP7 has no LVS deck, so the GDS's metal and vias were traced to
the cells' pins; paths through the SRAMs are estimates on their
typical-only views; the partition is timed by its Liberty views as given,
not flat (flat timing is the project's own check); each partition counts
with the 42.48 mW of its own run. The partition's run notes that its drc
deck ran on 36 of its 98 windows.

3 Hand-off
==========

``make handoff`` (run c) wrote the set of both levels into build/handoff
in about two minutes and passed its checks:

================================ ===========================================
Check                            Result
================================ ===========================================
check-model                      PASS: 2,644 pins at SS, TT and FF, setup
                                 delta -2.1 to +0.2 ps, hold -0.3 to +1.6
                                 ps, none over the 12 ps margin
check-abstract, partition        PASS: 711 LEF pins (674 on M4, 35 on M5,
                                 and the two supplies' 54 M6 straps) equal
                                 in the GDS; M1 to M5 closed, M6 61.7%
check-abstract, top (run d)      PASS: 1,838 LEF pins equal and labelled;
                                 M1 to M9 closed
check-sdc (run d)                PASS: every endpoint of both levels, both
                                 modes, SS, TT and FF, 0.000 ps apart
================================ ===========================================

The hand-off SDC files and the Liberty and LEF files compared equal, byte
for byte, with those that the working checkout built from the same
layouts.

4 Result
========

Release 1.0 is commit 1a5f860 (doc/release_1.0.rst).
