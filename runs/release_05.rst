..
   ==========================================================================
   release_05.rst
   Release runs and hand-off of release 1.3
   ==========================================================================

============================================
release_05: release runs and hand-off of 1.3
============================================

1 Runs
======

The release runs and the hand-off ran on the checkout of run
clean_signoff_06 (a fresh clone of 91fa85d, pulled to 2673235 for the
top's record row), each sign-off with its own output folder, so that the
ordinary runs' reports, which the top's levels check reads, stayed as
they were.

* ``signoff run signoff/igb_port_spares.toml --release`` from 23:50 to
  00:12 UTC, beside the working checkout's top sign-off and the rebuild of
  the top in ``make signoff``.
* ``signoff run signoff/igb_top_spares.toml --release`` from 01:20 to
  03:12 UTC, beside the top's ordinary sign-off of ``make signoff``.
  Its processes ran with an OOM score of 1000, so that the machine's
  out-of-memory killer would stop it before the ordinary run. The
  machine's memory in use never passed 44.2 of 47 GB, and nothing was
  killed.
* ``make spare-handoff`` at 00:55, after the top's spare stage.

2 Verdicts
==========

The verdicts are given below.

================ ================================================ =========
Configuration    Verdict                                          Time
================ ================================================ =========
igb_port_spares  SIGNOFF PASS, 30 passed; release true, nothing   22 min
                 unrun; mutants 93.3% and 85.0%
igb_top_spares   SIGNOFF FAIL, 30 passed, failed: mutants;        112 min
                 release true, nothing unrun; every other figure
                 equal to the ordinary run's
================ ================================================ =========

The top's release run failed on its mutant item alone:

::

   FAIL  mutants      1 of 2 items passed, 5818 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 3 set aside)

Its survivors are 8, 14, 28, 29 and 31, those of release 1.2's release
run (release_04) on the same RTL and bench, and its control draw passed.
Survivor 14 ties high the test pin of the write gate on the rx FIFO's
SRAM 3, which the project's own proof shows to change no output (``make
survivor-proof`` passed in clean_signoff_06); the row
igb_top_spares:mutants:all stands in the README with a reason starting
'tool:', as release 1.2's does.

3 Hand-off
==========

``make spare-handoff`` wrote both levels' GDS, LEF, Liberty views at SS,
TT and FF with their SPEF, netlists, resolved SDCs of both modes with
their sources, and each level's list of spares (igb_port.spares.txt, 334
lines; igb_top.spares.txt, 893 lines) into build/handoff_spares. Its
checks passed:

::

   corner check     pins unmatched  worst_delta   mean_delta   optimistic       over
   SS     setup     2644       0         -3.2        -0.63         1194          0
   SS     hold      2644       0          2.6         0.22         1440          0
   PASS model against flat timing
   711 LEF pins, 711 of them labelled in the GDS
   PASS abstract against GDS
   PASS hand-off SDC against its source

The hand-off SDCs equal their sources to 0.000 ps at every endpoint, at
both levels, in both modes and at every corner.

4 CI
====

``make ci`` through ``.ci/run`` on a fresh clone of a209863 with an empty
HOME passed all 11 steps in 1,235 s, beside the top's spare sign-off and
the own checks of the working checkout. The new step, spare-signoff-ci,
ran the lock and design checks of both spare configurations in 21 s.
