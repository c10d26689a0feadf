..
   ==========================================================================
   release_03.rst
   Release runs of release 1.2 on the checkout of clean_signoff_05
   ==========================================================================

==========================================================
release_03: release runs and hand-off of release 1.2
==========================================================

1 Runs
======

On the checkout of clean_signoff_05 (commit 55f70ad) ``signoff run
--release`` was started on both ECO configurations, each with its own
output folder, beside the top's sign-off of ``make signoff``. The ECO'd
hand-off set was then built with ``make eco-handoff`` on the same
checkout, pulled to 79f139d, whose changes touch the power breakdown alone.

======================= ============================================================
Run                     Result
======================= ============================================================
igb_port_eco, release   SIGNOFF PASS, 30 passed, nothing unrun; mutants 93.3% (28 of
                        30) and 85.0% (17 of 20) by the design's bench alone
igb_top_eco, release    not ended: the kernel's out-of-memory killer stopped it at
                        15:49 UTC (exit 137), after its rtl check, while three
                        sign-off runs and the own checks shared the 47 GB machine
make eco-handoff        exit 0: model against flat timing PASS (2,644 pins, worst
                        -3.2 ps setup and +2.6 ps hold at SS, none over 12 ps),
                        abstract against GDS PASS (711 pins), hand-off SDC
                        against its source PASS (0.000 ps at every endpoint);
                        set in build/handoff_eco
======================= ============================================================

2 The top at a release
======================

The top's release verdict was not reached, and no second run fitted in the
session. Its outcome on the mutant check is already shown by the top's
ordinary run in clean_signoff_05, whose note gives what binds at a
release: 83.3% of the draw caught by the design's own bench, against the
bar of 85%. The four survivors (a byte of the partition's body mask that
the egress masks again, an FCS bit in a cut frame's status, ``lnk_last``
on a beat that the top does not read, and a body beat with no reservation
since reset) change no output of the top; each was made by hand in a copy
of the patched RTL and run through the twelve runs, with the egress flits
equal to the unchanged design's cycle for cycle (patched tb/README.rst,
section 3.3). Every other check of the top passed in the ordinary run,
which differs from a release only in the extra bench, so the top's release
run is expected to fail on mutants alone. It must still be run.

The sign-off set aside three mutants of the draw by rule, without proof
(``13, 21, 24``: each changes only a RAM's idle pins, unused reads or the
order of words, or scan mode). Release 1.1's pending row on its own draw
was not tried again.

3 Later runs
============

The top's release run was made again in release_04, alone on the machine:
SIGNOFF FAIL on mutants alone. Section 2 above gives four survivors at a
release. There are five: the fifth, number 14 (the test pin of the rx
FIFO's SRAM 3 write gate tied high), is caught in the ordinary run by the
extra bench alone.
