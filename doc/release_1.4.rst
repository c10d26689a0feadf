..
   ==========================================================================
   release_1.4.rst
   Release note of Guingamp-IGB 1.4
   ==========================================================================

==========================
Guingamp-IGB release 1.4
==========================

1 What is released
==================

Release 1.4 mends two faults of the top and changes no port. The body
FIFOs start on spread bank pairs, so that ports receiving alike from reset
no longer lose their writes to one another in step (*Guingamp-IGB
specification*, sections 3.4, 3.5 and 11). Frames can still be dropped at
an rx FIFO below the thresholds in some clock combinations, which release
1.5 mends. A write of 0 to CREDIT_POOL is ignored, so that the pool is
never 0 and a full response queue always drains (*Guingamp-IGB
interface*, section 5.2; specification, section 3.9). The interface also
settles how frames with several conditions count, the bits above a
register's field, and the reset windows (interface, sections 3.2, 5.1 to
5.3 and 7).

The change is an ECO on release 1.3's routed top. Release 1.1's RTL and
bench stay as they are, release 1.2's patches apply to a copy as before,
and this release's changes follow them as ``eco/rtl_fix.patch`` and
``eco/tb_fix.patch``. ``make signoff`` rebuilds release 1.1's layouts and
holds them to their hashes, runs both tag ECO stages and holds them to
release 1.2's hashes, runs the spare stage of release 1.3, and then the
ECO of flow/eco/fix_patch.tcl on the spare'd top (flow/fix.mk; run
top_fix_01). The ECO adds 80 cells and routes 186 nets, and moves,
removes and resizes none of release 1.3's cells. It takes no spare. The
partition is release 1.3's spare'd partition, since the change lies in the
top alone. Each level has its own sign-off configuration,
``signoff/igb_port_fix.toml`` and ``signoff/igb_top_fix.toml``, with the
level's locked limits, the goals of release 1.1 and, at the top, a
[frozen] table against release 1.3's spare'd DEF. Release 1.3's ``make
signoff`` is kept as ``make signoff-release-1.3``.

A layout of both levels anew from the changed RTL was tried first and set
aside, since it came out over release 1.1's area goals at both levels
(run route_17).

2 Verdicts
==========

The verdicts are given below.

=================================== ======================== ========================
Run                                 igb_port_fix             igb_top_fix
=================================== ======================== ========================
``make signoff``, fresh clone of    SIGNOFF PASS, 30 passed  SIGNOFF PASS, 31 passed
533567c (run clean_signoff_08)
``signoff run --release``, same     SIGNOFF PASS, 30 passed  SIGNOFF FAIL, 30 passed,
checkout (run release_06)                                    failed: mutants
=================================== ======================== ========================

All 17 of the project's own checks in ``make signoff`` passed. The
rebuilt DEFs of releases 1.1 and 1.2 matched their hashes, and the
spare'd partition's and the ECO'd top's DEFs equal those of the working
runs byte for byte. The top's mutant draw is new since the RTL changed:
26 of 30 caught with the extra bench (86.7% against 85%) and 25 by the
design's bench alone (83.3%), which is what a release judges, so the
top's release run fails on that item alone (section 6). ``make
fix-handoff`` on the same checkout passed its model, abstract and SDC
checks, and ``make ci`` on a fresh clone of 533567c passed all 10 steps.

3 The change
============

FIFO q = 2p + c of partition p and class c starts at pair
(c * (P div 2) + p * (P div 4)) mod P: at 16 banks the class 0 FIFOs start
at pairs 0, 2, 4 and 6 and the class 1 FIFOs at 4, 6, 0 and 2. After a
core reset the tail, head and the grant loop's next head positions and
pair masks of each FIFO hold its start. The bench's ``line_rate`` run,
three ports sending back-to-back 1,518-byte frames from reset, dropped a
frame on each busy port about 2 us in on release 1.3 and passes on
release 1.4 in every clock set of the bench, and the workload no longer
cuts a frame at the rx FIFO with the ``fifo_fill`` clocks.

The ECO puts the new reset values in with a gate ahead of each changed
register's D pin and a net of the reset tree, and gives the CREDIT_POOL
registers a hold path for a byte of 0 (run top_fix_01, section 2). The
ECO'd top is proved equal to release 1.4's RTL by the project's own proof
and by the sign-off's equiv check.

4 Bench
=======

Release 1.4's bench (``eco/tb_fix.patch``) adds two runs and restores the
counter identities of release 1.1's bench, under which a good frame cut by
a full rx FIFO fails every run.

================ =====================================================
Run              Check
================ =====================================================
line_rate        MACs 1 to 3 at line rate for 24 us from reset, rx
                 clocks within 100 ppm; no frame dropped or cut at an
                 rx FIFO, every frame seen, trimmed or not
config_pool      a write of 0 to CREDIT_POOL with four and with five
                 reads behind it, and after a pool of 8; every read
                 answered, the pool never 0
================ =====================================================

Both fail on release 1.3's RTL and pass on release 1.4's, and the
workload in the ``fifo_fill`` clock set fails there on MAC_ERRORS and
passes here. Every run of the bench passes on release 1.4's RTL in both
simulators, in the four clock sets, from random start states and with its
plusargs (``make sim-fix``, ``sim-fix-four-state``, ``sim-fix-clocks``,
``sim-fix-random``, ``sim-fix-args``). The lead frame of ``order``'s
latency check takes its length from the start pair formula, so that the
first body flits of that check read bank pairs 2 and 3 under the new
start pairs too; the check fails on a copy of the RTL with the top's
mutant 23, a read of pair 2 seen by the write scheduler when no body grant
is made (run mutants_02). The sign-off's bench lists join
``line_rate`` ahead of ``single_port_64`` and ``config_pool`` after the
tag runs.

5 Before and after
==================

The table gives the sign-off's figures of release 1.3 (run
clean_signoff_06) and of release 1.4 (the working runs of top_fix_01 and
igb_port_fix, which run clean_signoff_08 repeated with the same figures), with the flat timing and hold buffer
rows from the project's own checks and the SLVT row from the flow's
final report.

=================================== ================== ==================
Figure                              igb_port 1.3, 1.4  igb_top 1.3, 1.4
=================================== ================== ==================
setup at SS, func                   +13.0, +13.0 ps    +32.2, +32.0 ps
setup at TT, func                   +114.5, +114.5 ps  +157.1, +157.0 ps
setup at FF, func                   +164.7, +164.7 ps  +194.3, +194.2 ps
hold at FF, func                    +9.8, +9.8 ps      +4.8, +4.8 ps
hold at FF, shift                   +10.6, +10.6 ps    +4.8, +4.8 ps
flat timing, func, setup SS         n/a                +21.8, +21.8 ps
flat timing, hold FF                n/a                +5.8, +5.8 ps
worst slew at SS                    269.7, 269.7 ps    315.4, 315.4 ps
power at TT, workload               33.97, 34.07 mW    345.51, 346.24 mW
static IR drop, VDD                 0.306, 0.306%      1.39, 1.39%
static IR drop, VSS                 0.336, 0.336%      1.50, 1.51%
cell area                           4,230.0, 4,230.0   9,433.2, 9,440.2
                                    um2                um2
placed cells                        22,955, 22,955     60,910, 60,990
hold buffers, share of cell area    5.09, 5.09%        6.17, 6.17%
SLVT share                          0.03, 0.03%        11.45, 11.53%
coverage, lines and branches        100, 100%          99.6, 99.5%
mutants, all and control            93.3, 85.0%        86.7, 85.0% (1.3);
                                                       86.7, 85.0% (1.4)
throughput, workload run            552.7, 552.8 Gb/s  same run
=================================== ================== ==================

The goals of release 1.1 still hold: 40.0 mW and 4,250 um2 in the
partition, 405.0 mW and 9,500 um2 at the top. The partition's layout is
release 1.3's, and its power moves with the workload's activity under the
fixed top. The mutant draw of the top is new, since the RTL changed.

6 What is open
==============

* Frames can still be dropped at an rx FIFO below the thresholds. Over 40
  random clock combinations within 100 ppm, ``line_rate`` lost frames in
  3 (8 frames, each 16 us or more into the run), against 33 before the
  change. With 600-byte frames and both thresholds at 511, 19 of 40
  combinations lost frames (79 in all), against 21 before (run
  rx_drop_01). A partition places one cell a cycle, and a write that
  waits for a read or another port holds its link, so short frames at
  line rate on three ports leave the core side little in hand
  (specification, section 11). The bench's own clock sets all pass.
* At a release the top's mutant item fails: the design's bench alone
  catches 25 of 30 (83.3% against 85%). Its survivors are 8, 14, 28, 29
  and 31. Survivor 14, the test pin of an rx FIFO SRAM's write gate tied
  high, changes power alone; the extra bench catches it in the ordinary
  run, and the project's own proof shows that it changes no output, while
  the sign-off's analysis, which would set it aside, ends without a
  verdict (run release_06; README, Pending). No port shows the other four.
* At 12 banks the start pairs are distinct within each class; the bench's
  runs with the top at 12 banks fall short of line rate (run bank12_01),
  and no 12-bank layout was made (design review, F1).
* The limits of releases 1.1 to 1.3 stand (README, Closed and open).
