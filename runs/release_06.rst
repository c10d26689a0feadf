..
   ==========================================================================
   release_06.rst
   Release runs and hand-off of release 1.4
   ==========================================================================

============================================
release_06: release runs and hand-off of 1.4
============================================

1 Runs
======

The release runs and the hand-off ran on the checkout of run
clean_signoff_08 (a fresh clone of 533567c), each sign-off with its own
output folder, so that the ordinary runs' reports, which the top's levels
check reads, stayed as they were.

* ``signoff run signoff/igb_port_fix.toml --release`` from 14:38 to 14:53
  UTC, beside the top's rebuild in ``make signoff``.
* ``signoff run signoff/igb_top_fix.toml --release`` from 14:52 to 16:08
  UTC, beside the top's ordinary sign-off of ``make signoff``. Its
  processes ran with an OOM score of 1000 (``choom -n 1000``), so that the
  machine's out-of-memory killer would stop it before the ordinary run.
  The memory in use read 35 of 47 GB in both samples taken while they ran, and
  nothing was killed.
* ``make fix-handoff`` at 16:25, after both, in 154 s.
* ``make ci`` ran on another fresh clone of 533567c with an empty HOME,
  from 14:19 to 14:37 UTC.

2 Verdicts
==========

================ ================================================ =========
Configuration    Verdict                                          Time
================ ================================================ =========
igb_port_fix     SIGNOFF PASS, 30 passed; release true, nothing   15 min
                 unrun; mutants 93.3% and 85.0%
igb_top_fix      SIGNOFF FAIL, 30 passed, failed: mutants;        76 min
                 release true, nothing unrun; every other figure
                 equal to the ordinary run's
make fix-handoff model, abstract and SDC checks passed            3 min
make ci          10 passed, 0 failed                              18 min
================ ================================================ =========

The top's release run failed on its mutant item alone:

::

   FAIL  mutants      1 of 2 items passed, 4173 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 3 set aside)

At a release only the design's bench counts. Its survivors are 8, 14, 28,
29 and 31. Mutant 14 ties high the test pin (SE) of the write gate on the
rx FIFO's SRAM 3 in partition 1 (``igb_clock_gate.sv:20``), so that the
gate is always open and only power changes; the extra bench catches it
in the ordinary run. The sign-off sets such a mutant aside by rule when
its analysis ends. Here, as in run mutants_01, its proof ran under a CPU
limit of 20 s and left an empty log, and the analysis of the kinds that it
sets aside, under a limit of 43 s, printed "The network is combinational"
and "Output 0 of miter "spread" was asserted in frame 0". The project's
own proof that this mutant changes no output passed in the same checkout
(``make survivor-proof``, within the own checks of clean_signoff_08).
This run is also the retry of the older 'tool:' rows of releases 1.1 to
1.3, whose failing survivor is the same mutant of the same gate; their
own configurations were not run again. Survivors 8, 28, 29 and 31 are
those of the ordinary run, which no output of the top shows.

3 Hand-off
==========

``make fix-handoff`` passed its three checks:

* model against flat timing, 2,644 pins, none unmatched; worst setup
  delta -3.2 ps and hold delta +2.6 ps at SS, none over the 12 ps margin;
* abstract against GDS, 711 LEF pins, all labelled in the GDS;
* hand-off SDC against its source, both levels and modes, SS, TT and FF.

These equal the figures of the hand-off on clean_signoff_07's checkout,
since the layout and its views are the same.
