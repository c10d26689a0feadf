..
   ==========================================================================
   release_02.rst
   Release runs of both levels on the checkout of run clean_signoff_04
   ==========================================================================

=========================================
release_02: release 1.1 of commit e8c3ab0
=========================================

1 Runs
======

On the fresh clone of commit e8c3ab0 in which ``make signoff`` built and
judged both levels (run clean_signoff_04):

a. ``signoff run signoff/igb_port.toml -j 4 --release --out
   build/signoff_release/igb_port``, started at 10:18 UTC, once the
   partition's whole run in ``make signoff`` had ended with SIGNOFF PASS;
   it ended at 10:33;
b. ``signoff run signoff/igb_top.toml -j 4 --release --out
   build/signoff_release/igb_top``, started at 10:23 UTC, once the top's
   GDS was written, beside the top's whole run in ``make signoff``; it
   ended at 11:49. Its levels check read the partition's run of ``make
   signoff``, which had passed on the same GDS;
c. ``make handoff`` on the same checkout, from 10:33 to 10:39, once run a
   had ended;
d. ``make check-abstract`` on the top's LEF and GDS of the same set, by
   hand (ABSTRACT_LEF and ABSTRACT_GDS set to them, VIEW_CHECK_DIR
   build/view_checks_top).

2 Verdicts
==========

========= ================ ==================================================
Level     Verdict          Checks
========= ================ ==================================================
igb_port  SIGNOFF PASS     29 passed; not applicable: frozen, antenna,
                           rebuilt, levels, faults (report.json: release
                           true, nothing left unrun)
igb_top   SIGNOFF FAIL     29 passed; failed: mutants; not applicable:
                           frozen, antenna, rebuilt, faults (report.json:
                           release true, nothing left unrun)
========= ================ ==================================================

At a release the extra bench does not count, and the top's mutant check
judges the locked testbench alone:

::

   FAIL  mutants      1 of 2 items passed, 4494 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved
             equivalent, 3 set aside)
           note: survivor 13 (all): rtl/common/igb_clock_gate.sv:20:
             u_port0.u_link.g_header[0].g_half[0].u_gate.scan_en stuck at 1 at
             pin SE of u_port1.u_fifo.g_ram[3].u_write_gate.u_icg

The control draw passed (17 of 20, 85.0%). Every other check passed, and
every figure of both reports, the top's mutant figure aside, equals that of
the same level's run in ``make signoff`` (clean_signoff_04): setup +13.0
and +32.2 ps at SS, hold +9.7 and +4.8 ps at FF, 33.92 and 345.28 mW,
4,192.9 and 9,336.8 um2. The survivor, its cause and the attempts on it
are in run mutants_01 and *Project checks*, section 8: it changes no output
of the rx FIFO under any inputs (``make survivor-proof``), so no bench that
sees only the ports can catch it, and the sign-off's proof, which would
replace it, gave no answer within its limit on the whole top. The item
stays open, with a reason starting 'tool:', in the README.

3 Hand-off
==========

``make handoff`` (run c) rebuilt the top's views (LEF, Liberty at SS, TT
and FF with their SPEF, and the SDC of both modes), wrote the set of both
levels into build/handoff and passed its checks:

================================ ===========================================
Check                            Result
================================ ===========================================
check-model                      PASS: 2,644 pins at SS, TT and FF, setup
                                 delta -3.2 to +1.1 ps, hold -0.7 to +2.6
                                 ps, none over the 12 ps margin
check-abstract, partition        PASS: 711 LEF pins (674 on M4, 35 on M5,
                                 and the two supplies' 54 M6 straps) equal
                                 in the GDS; M1 to M5 closed, M6 61.7%
check-abstract, top (run d)      PASS: 1,838 LEF pins equal and labelled;
                                 M1 to M9 closed
check-sdc                        PASS: every endpoint of both levels, both
                                 modes, SS, TT and FF, 0.000 ps apart
================================ ===========================================

The partition's LEF, its SS and FF Liberty and its func SDC in the clone
compared equal, byte for byte, with those that the working checkout built
from the same layout.

4 Result
========

``signoff run --release`` passes at the partition and fails at the top on
the mutant check alone, by one mutant that changes no output. Release 1.1
is made on commit e8c3ab0 with that item open (*Guingamp-IGB release
1.1*, section 6).
