..
   ==========================================================================
   release_1.5.rst
   Release note of Guingamp-IGB 1.5
   ==========================================================================

==========================
Guingamp-IGB release 1.5
==========================

1 What is released
==================

Release 1.5 mends the frame losses at the rx FIFO of release 1.4 and
changes no port. A placed body cell that meets a read now waits in its
pair's write register, with its row, so a read never stops a partition's
link; each ingress registers its cell's pair a cycle ahead; and lnk_above
rises above 8 of a queue's 16 descriptors, so that trimmed frames find a
descriptor (*Guingamp-IGB specification*, sections 3.4, 3.5, 3.7 and 11;
*Guingamp-IGB interface*, sections 5.4 and 6.1; *Guingamp-IGB design
review*, section 7).

The change follows release 1.4's patches as ``eco/rtl_relayout.patch``
and ``eco/tb_relayout.patch``. Only register names survive synthesis, so
it cannot be made as an ECO: the top is laid out anew from the patched
RTL by the top flow's stages (flow/relayout.mk, settings in
flow/relayout/settings.tcl; runs top_relayout_01 and top_relayout_02), on
release 1.3's spare'd partition, which stays as it is, and takes release
1.3's spare stage after routing, with the plan's 70 clusters. ``make
signoff`` now rebuilds the partition's chain and the new top and judges
``signoff/igb_port_relayout.toml`` and ``signoff/igb_top_relayout.toml``
with the project's own checks (``make relayout-checks``). Release 1.4's
``make signoff`` is kept as ``make signoff-release-1.4``, and the
scripts, patches and configurations of releases 1.2 to 1.4 stay in the
tree. ``make relayout-handoff`` gathers the hand-off set.

2 Verdicts
==========

The verdicts are given below.

=================================== ======================== ========================
Run                                 igb_port_relayout        igb_top_relayout
=================================== ======================== ========================
``signoff run --record``, working   (release 1.3's layout,   SIGNOFF PASS, 30 passed
checkout (run relayout_signoff_02)  run relayout_signoff_01)
``make signoff``, fresh clone of    SIGNOFF PASS, 30 passed  SIGNOFF PASS, 31 passed
f7acb1b (run relayout_signoff_02)
``signoff run --release``, same     SIGNOFF PASS, 30 passed  SIGNOFF FAIL, 30 passed,
clone                                                        failed: mutants
=================================== ======================== ========================

All 16 of the project's own checks in ``make signoff`` passed. The clone
rebuilt the spare'd partition's DEF, the top's synthesized netlist and its
routed and spare'd DEFs byte for byte. At a release the top's mutants are
judged by the design's bench alone, which catches 25 of 30 (83.3% against
85%), so the top's release run fails on that item alone (section 7).
``make ci`` on a fresh clone of 4d45d24 passed all 11 steps.

3 The change
============

A partition places at most one body cell a cycle, on the bank pair of its
FIFO's tail. In release 1.4 every cycle in which that write lost its pair
to another partition or yielded to a read held lnk_ready low for the
partition's whole link, and at line rate on three ports those waits
outran the slack that the MAC's beat rate leaves, so an rx FIFO filled
and a frame was dropped at its SOP while every class FIFO was below its
threshold. In release 1.5 a placed cell whose pair is read in the same
cycle waits in the pair's write register and is written within two
cycles, and the pair takes no new cell meanwhile; reads keep their
precedence, so the workload and the first-body latency are kept. A
partition's link now stops only when two partitions' cells meet on one
pair or a cell finds its pair's register holding a cell, and the held
cell goes first on its pair (design review, G1 to G3 and G6).

With both thresholds at 511, frames of 300 or 600 bytes from three ports
took descriptors behind the bodies ahead of them, and a queue that
reached 16 descriptors dropped frames whole for want of one (NO_ROOM),
in release 1.4 too. lnk_above now rises above 8 descriptors (G4).

Registering the cell's pair a cycle ahead shortened the pair
arbitration's path to the pairs' write registers, which had missed setup
in the first layout of the change (G5).

4 Bench
=======

Release 1.5's bench (``eco/tb_relayout.patch``) takes the top's bank
count as a parameter of the bench and adds the runs ``line_rate_short``
(600-byte frames at line rate on three ports) and
``line_rate_short_full`` (the same with both thresholds at 511). ``make
sim-line-cases`` runs the four cases of the change over fixed clock
lists: ``line_rate`` at 20 banks with port 0 and with port 3 idle, and
the two new runs at 16 banks.

============================ ===== ============== ==============
Case                         Banks Release 1.4    Release 1.5
============================ ===== ============== ==============
``line_rate``, port 0 idle   20    10 of 16, 106  0 of 16
``line_rate``, port 3 idle   20    11 of 16, 95   0 of 16
``line_rate_short``          16    6 of 16, 24    0 of 16
``line_rate_short_full``     16    8 of 16, 28    0 of 16
============================ ===== ============== ==============

Each entry gives the clock combinations that lost frames and the frames
lost (run rx_drop_02). 320 random combinations at 12, 16 and 20 banks
lost no frame on release 1.5. Every run of the bench passes on release
1.5's RTL in both simulators, in the four clock sets, from random start
states and with its plusargs, and the workload reaches 550.7 Gb/s. The
three new RTL assertions were each seen to fail on a bad copy of the RTL
(design review, G2 and G5).

5 Layout
========

The new top is laid out by the stages of release 1.1's top flow with
their scripts, at five threads, and its settings differ from the top
flow's in these points (flow/relayout/settings.tcl):

- no setup margin at the sizing after the tree, and a hold margin of 4 ps
  there and none in the routed repairs (a run at 10 and 5 ps took 10,323
  hold buffers, this layout 5,127; run top_relayout_01);
- the routed stages extract with the kit's via resistance, as the
  sign-off does;
- the routed limit repair works to 305 ps of slew, 15 ps under the
  libraries' limit, since the sign-off's extraction read some long nets
  up to 9.2 ps slower than the flow's (run top_relayout_02);
- the ECO stage moves a flop clock pin over 65 ps at SS to a nearer leaf
  of its own tree; one flop was moved.

A fresh clone of ab4a35a rebuilt the spare'd partition's DEF, the top's
synthesized netlist and its routed and spare'd DEFs byte for byte in
9 minutes 37 seconds. ``make relayout-handoff`` writes the new top's
views from the spare'd top and passed its model, abstract and SDC checks
(*Guingamp-IGB integration notes*, section 12.7).

6 Before and after
==================

The table gives the sign-off's figures of release 1.4 (run
clean_signoff_08) and of release 1.5 (the top's run with ``--record`` and
the partition's in ``make signoff``, run relayout_signoff_02), with the
flat timing, skew and hold buffer rows from the project's own checks and
the SLVT row from the flow's final report.

=================================== ================== ==================
Figure                              igb_port 1.4, 1.5  igb_top 1.4, 1.5
=================================== ================== ==================
setup at SS, func                   +13.0, +13.0 ps    +32.0, +44.1 ps
setup at TT, func                   +114.5, +114.5 ps  +157.0, +234.0 ps
setup at FF, func                   +164.7, +164.7 ps  +194.2, +270.1 ps
hold at FF, func                    +9.8, +9.8 ps      +4.8, +4.1 ps
hold at FF, shift                   +10.6, +10.6 ps    +4.8, +4.1 ps
flat timing, func, setup SS         n/a                +21.8, +30.8 ps
flat timing, hold FF                n/a                +5.8, +4.3 ps
worst slew at SS                    269.7, 269.7 ps    315.4, 297.3 ps
worst flop clock slew at TT         n/a                not kept, 42.3 ps
core_clk skew through the hierarchy n/a                43.0, 50.6 ps at SS
power at TT, workload               34.07, 34.11 mW    346.24, 346.37 mW
static IR drop, VDD                 0.306, 0.306%      1.39, 1.31%
static IR drop, VSS                 0.336, 0.336%      1.51, 1.51%
cell area                           4,230.0, 4,230.0   9,440.2, 9,493.0
                                    um2                um2
placed cells                        22,955, 22,955     60,990, 59,978
hold buffers, share of cell area    5.09, 5.09%        6.17, 4.85%
SLVT share                          0.03, 0.03%        11.53, 12.11%
coverage, lines and branches        100, 100%          99.6, 99.5%
mutants, all and control            93.3, 85.0%        86.7, 85.0%
throughput, workload run            552.8, 550.7 Gb/s  same run
=================================== ================== ==================

The goals of release 1.1 hold: 40.0 mW and 4,250 um2 in the partition,
405.0 mW and 9,500 um2 at the top. The partition's layout is release
1.3's, and its power moves with the workload's activity under the new
top. The top's mutant draw is new, since the RTL changed.

7 What is open
==============

* No bound on the cycles in which a partition's link still stops is
  proved (design review, G6). The stops counted in run rx_drop_02 came to
  0.013 to 0.119 cycles a cell, against 0.46 to 0.49 in hand, and every
  line rate run of runs rx_drop_02 and rx_drift_01 passed, but these are
  measurements over the clock combinations run.
* The top meets its area goal of 9,500 um2 by 7.0 um2, less than the
  spread between layout runs of one RTL (run top_relayout_01).
* The sign-off's extraction and the flow's differ net by net, by up to
  9.2 ps of slew at SS on the nets compared, which the routed repair's
  305 ps target covers (run top_relayout_02). The cause lies in the two
  extraction tools and was not looked into further.
* At a release the top's mutant item fails: the design's bench alone
  catches 25 of 30 (83.3% against 85%), with survivors 7, 14, 28, 29 and
  31. Survivor 14, the test pin of an rx FIFO SRAM's write gate tied
  high, changes power alone; the extra bench catches it, and the
  project's own proof shows that it changes no output, while the
  sign-off's analysis, which would set it aside, ends without a verdict
  (README, Pending). No port shows the other four.
* The limits of releases 1.1 to 1.4 stand (README, Closed and open).
