..
   ==========================================================================
   release_1.3.rst
   Release note of Guingamp-IGB 1.3
   ==========================================================================

==========================
Guingamp-IGB release 1.3
==========================

1 What is released
==================

Release 1.3 adds spare cells to both levels, so that a fix found later
can be made in the metal layers alone. It changes no function: the
design description, RTL and bench are release 1.2's, and every cell of
release 1.2 keeps its place, size and connections. The spares are placed
by a stage of their own (``flow/spare``) on release 1.2's routed
databases, which ``make signoff`` rebuilds: release 1.1's layouts are
rebuilt and held to their hashes (``eco/base.sha256``), both tag ECO
stages run on them and are held to release 1.2's hashes
(``eco/tag.sha256``), and the spare stage runs on those. The plan is in
*Guingamp-IGB specification*, section 8.3, and its use in *Guingamp-IGB
integration notes*, section 14. Each spare'd level has its own sign-off
configuration, ``signoff/igb_port_spares.toml`` and
``signoff/igb_top_spares.toml``, with its level's locked limits, a
[frozen] table against release 1.2's routed DEF and the goals of release
1.1. The ECO configurations' own sign-off is release 1.2's (run
clean_signoff_05) and is not run again. Releases 1.0 (1a5f860), 1.1
(e8c3ab0) and 1.2 (9baf645) stay buildable from their commits; release
1.2's ``make signoff`` is kept as ``make signoff-release-1.2``.

2 Verdicts
==========

The verdicts are given below.

=================================== ======================== ========================
Run                                 igb_port_spares          igb_top_spares
=================================== ======================== ========================
``make signoff``, fresh clone of    SIGNOFF PASS, 30 passed  SIGNOFF PASS, 31 passed
91fa85d (run clean_signoff_06)
``signoff run --release`` on the    SIGNOFF PASS, 30 passed  SIGNOFF FAIL, failed:
same checkout (run release_05)                               mutants
=================================== ======================== ========================

All 16 of the project's own checks in ``make signoff`` passed. The
rebuilt DEFs of release 1.1 and release 1.2 matched their hashes, and the
spare'd DEFs equal those of the working runs byte for byte. The working
checkout's sign-off of the top ran on the same layouts and wrote its
record row, which the clone took by a pull before its top's sign-off
reached the record check (clean_signoff_06). ``make spare-handoff`` on the
same checkout built the spare'd hand-off set, with each level's list of
spares, and passed the model, abstract and SDC checks (release_05;
*Guingamp-IGB integration notes*, section 12.5). The top's release run failed on its mutant draw alone: by the design's
own bench, which binds at a release, 25 of 30 are caught (83.3% against
85%), with the same five survivors (8, 14, 28, 29 and 31) as releases 1.1
and 1.2, since the spares change no RTL. Release 1.3 thus holds the
top's mutant item open under a reason starting 'tool:', as release 1.2
does (README, Pending). Release 1.3 is commit 2673235, the state of the
checkout on which the release runs and the hand-off ran; it builds what
91fa85d builds.

3 The spares
============

The table gives each level's spares and tie cells.

================================= ============== ==============
Item                              igb_port       igb_top
================================= ============== ==============
clusters (grid, focus, reach)     26 (18, 4, 4)  70 (49, 4, 17)
spares                            308            823
tie cells                         26             70
spare flops                       22             53
share of the level's cells        1.48%          1.49%
spare and tie area                36.45 um2      95.86 um2
largest distance to a spare       24.35 um       37.58 um
radius of the plan                27.0 um        45.0 um
spare flops behind a clock gate   4              33
================================= ============== ==============

Each cluster holds two INVx2, a BUFx2, NAND2x1, NOR2x1, AND2x2, OR2x2,
XNOR2x1, AOI22x1 and OAI22x1, an SDFHx1 flop and a TIEHIx1, all LVT, with
every input on one TIELOx1 of the cluster and every output open. A reach
cluster holds no flop. Each spare flop is clocked from a leaf of the
domain that most registers near it share, and lies on no scan chain.
``make spare-handoff`` lists every spare with its place for the
integrator.

4 Before and after
==================

The table gives the sign-off's figures of release 1.2 (run
clean_signoff_05) and of release 1.3 (run clean_signoff_06; the flat timing and hold buffer rows from the
project's own checks of the same run, and the SLVT row from the spare
stage's report).

=================================== ================== ==================
Figure                              igb_port 1.2, 1.3  igb_top 1.2, 1.3
=================================== ================== ==================
setup at SS, func                   +12.1, +13.0 ps    +32.2, +32.2 ps
setup at TT, func                   +115.5, +114.5 ps  +157.1, +157.1 ps
setup at FF, func                   +163.6, +164.7 ps  +194.3, +194.3 ps
hold at FF, func                    +9.7, +9.8 ps      +4.8, +4.8 ps
hold at FF, shift                   +10.5, +10.6 ps    +4.8, +4.8 ps
flat timing, func, setup SS         n/a                +20.5, +21.8 ps
flat timing, hold FF                n/a                +5.8, +5.8 ps
worst slew at SS                    269.7, 269.7 ps    315.6, 315.4 ps
power at TT, workload               33.93, 33.97 mW    345.29, 345.51 mW
static IR drop, VDD                 0.306, 0.306%      1.39, 1.39%
static IR drop, VSS                 0.336, 0.336%      1.50, 1.50%
cell area                           4,193.6, 4,230.0   9,337.3, 9,433.2
                                    um2                um2
placed cells                        22,621, 22,955     60,017, 60,910
hold buffers, share of cell area    5.13, 5.09%        6.23, 6.17%
SLVT share                          0.03, 0.03%        11.58, 11.45%
core_clk macro group, SS and FF     -75.2, -75.3 ps;   -82.0, -82.1 ps;
                                    -38.4, -38.4 ps    -41.6, -41.7 ps
throughput, workload run            552.7, 552.7 Gb/s  same run
=================================== ================== ==================

The goals of release 1.1 still hold: 40.0 mW and 4,250 um2 in the
partition, 405.0 mW and 9,500 um2 at the top. Every other target of
release 1.2 is met as before (README, Targets and results). No timing
repair was needed at either level. The flat timing and the skew and hold
tables come from ``make spare-checks``, the flow's own extraction.

5 Checks
========

The project's own checks on the spare'd layouts (``make spare-checks``,
run in ``make signoff``) are listed below.

* ``make spare-check`` holds each spare'd DEF to the plan: count and area
  by kind, every spare input on its cluster's tie net, every output
  open, the reach of each kind, the flops' domains, leaves and scan ties,
  and the places. ``make spare-check-fails`` shows it failing on a DEF
  with a cluster removed, with a spare input off its tie net and with a
  spare output loaded.
* Equivalence of each spare'd netlist with the patched RTL (``make
  spare-equiv-port``, ``make spare-equiv-top``), beside the sign-off's
  equiv and rtl checks.
* The floorplan checks, the partition's clock report, the four-state
  reset check, the scan shift checks, which now hold the spare flops off
  every chain, the lockstep comparison of the clock gates, the survivor
  proof, flat timing in both modes, the skew schedule and the hold buffer
  shares.

``make spare-trial`` joins every spare of chosen clusters as a fix would
and routes the new nets in a scratch copy. It passed on the partition
with all 26 clusters at once and at the top with one cluster, and failed
at the top with the four focus clusters at once (2,266 markers; section
6).

6 What is open
==============

* A metal-only use of several of the top's spare clusters at once is not
  shown. In the trial one cluster routed clean and the four focus
  clusters at once left 2,266 markers, while the stage's own route on the
  same layout closed with none. The cause was not found (run
  top_spare_01, section 4). In the partition every cluster at once routed
  clean.
* The tag decode paths hold +61.4 ps at SS in the partition and +40.5 ps
  at the top, so a fix there can put one spare gate in series (design
  review, S1). A spare flop at an SRAM input needs the cluster's buffer
  and inverters as a hold stage, whose delay there was not measured (S2).
* Spares are about 1.5% of each level's cells against an aim near 1%:
  the grid and focus clusters alone are 1.1%, and the reach clusters at
  the die's edges and beside the macros add the rest.
* The sign-off's cells_added leaves the tie-low cells out, so the goals
  hold the spares by cells_added and the tie cells by placed_cells, and
  the project's spare check counts both.
* The limits of releases 1.1 and 1.2 stand (README, Closed and open):
  thin margins (top hold +4.8 ps at FF, partition setup +13.0 ps at SS,
  top slew 315.4 of 320 ps), about 152,700 placed cells against about
  116,000, typical-only SRAM views, the power estimate's double count of
  the SRAMs, drc on sampled windows, the top audit's length and the top
  model's unmeasured reset arcs.
