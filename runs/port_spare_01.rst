..
   ==========================================================================
   port_spare_01.rst
   Spare cells on the routed partition
   ==========================================================================

==================================================
port_spare_01: spare cells on the routed partition
==================================================

1 Run
=====

The spare stage (``flow/spare/igb_port.tcl``, make target ``spare-port``)
ran on release 1.2's routed partition (run port_eco_01, DEF hash in
``eco/tag.sha256``, which matched). It took 9 s at four threads, fill,
route and extraction included. The partition's spare sign-off
(``signoff run signoff/igb_port_spares.toml -j 4 --record`` in the working
checkout at commit 0e89a58) gave SIGNOFF PASS with 29 checks passed, the
frozen and goals checks among them. The fresh-clone run is recorded in
clean_signoff_06.

Earlier runs of the stage in the same session found four faults before
this one, each fixed in the stage:

* A spare flop with its clock tied is an unclocked register, which the
  stage's own constrained check (and the sign-off's) fails on. Each spare
  flop is now clocked from a leaf of the tree.
* The grid alone left logic beside the macro column 23.7 um from every
  centre against a centre reach of 22 um, so four reach clusters were
  added.
* A first sign-off failed the frozen check on the 22 spare flops (clock
  tree and logic, "added"), which are now excepted by the pattern
  ``spare_*_flop*`` with a reason, and counted cells_added at 264 for 286
  cells placed: the command leaves the tie-low cells out of that figure.
* The design review (S3) found flops on the nearest leaf of any clock, so
  each flop now takes the domain of most registers near it.

2 Spares
========

The stage placed 26 clusters: 18 on a 3 x 6 grid (pitch 21.06 x 21.42 um,
six centres moved off the FIFO macros), four at the focus units and four
for reach beside the macro column. It removed 1,295 filler cells under the
spares, and the final fill filled the rest. Every spare kept the place it
was given (none moved in legalization). The spares and ties by kind are
given below.

===================== ===== ========== ==============================
Cell                  Count Area um2   Note
===================== ===== ========== ==============================
INVx2_ASAP7_75t_L     52    3.033      two a cluster
BUFx2_ASAP7_75t_L     26    1.895
NAND2x1_ASAP7_75t_L   26    2.274
NOR2x1_ASAP7_75t_L    26    2.274
AND2x2_ASAP7_75t_L    26    2.274
OR2x2_ASAP7_75t_L     26    2.274
XNOR2x1_ASAP7_75t_L   26    4.549
AOI22x1_ASAP7_75t_L   26    3.791
OAI22x1_ASAP7_75t_L   26    3.791
SDFHx1_ASAP7_75t_L    22    8.019      none in the reach clusters
TIEHIx1_ASAP7_75t_L   26    1.137      spare constant one
TIELOx1_ASAP7_75t_L   26    1.137      tie cell, 24 inputs each
total                 334   36.450
===================== ===== ========== ==============================

The 22 spare flops lie on 21 leaves, four of them behind a clock gate
(u_link's skid and output gates) and three on rx_clk, as the registers
around them are. The farthest lies 15.9 um from the nearest pin of its
leaf. The 26 tie nets and the 21 leaves were routed, and the router left
no marker. The sign-off counts 77 nets rerouted: the 47 new or touched
nets and 30 neighbours whose wires the router moved. No cell moved.

``make spare-check-port`` passed every item: counts and areas by kind,
612 inputs on their tie nets, every output open, the largest distance
from a logic cell to a spare of any kind 24.35 um against the radius of
27 um, the flops' domains and leaves, and the places. ``make
spare-check-fails`` showed it failing on a DEF with a cluster removed,
with a spare input off its tie net, and with a spare output loaded.

3 Figures
=========

The table gives the sign-off's figures of release 1.2 (run
clean_signoff_05) and of this run.

====================================== ============ ============
Figure                                 Release 1.2  Spares
====================================== ============ ============
setup at SS, func                      +12.1 ps     +13.0 ps
setup at TT, func                      +115.5 ps    +114.5 ps
setup at FF, func                      +163.6 ps    +164.7 ps
hold at SS, func                       +30.2 ps     +31.3 ps
hold at FF, func                       +9.7 ps      +9.8 ps
hold at FF, shift                      +10.5 ps     +10.6 ps
clock skew, core_clk                   14.7 ps      14.5 ps
power at TT, workload                  33.93 mW     33.97 mW
leakage power                          0.523 mW     0.523 mW
clock power                            1.769 mW     1.780 mW
static IR drop, worst rail             0.336%       0.336%
cell area                              4,193.6 um2  4,230.0 um2
placed cells                           22,621       22,955
cells added, removed, resized, moved   14, 5, 0, 0  308, 0, 0, 0
nets rerouted                          39           77
mutants, all and control               93.3%, 85.0% 93.3%, 85.0%
====================================== ============ ============

No timing repair ran: the stage's slack gate found setup and hold met at
every corner. The spares add 0.04 mW, most of it the clock pins of the
spare flops.

4 Trial of a fix
================

``make spare-trial-port`` joins every spare of the chosen clusters as a
fix would (each output to the next spare's first input and the tie-high
spare to the NAND's second input, each of those inputs taken off its tie
net) and routes the new and cut nets in a scratch session. With the four
focus clusters (spare_18 to spare_21), 52 nets; with all 26 clusters at
once, 334 nets. Both routed with no marker, no net unrouted and no cell
changed. A first version of the trial made its edits before it started
the incremental route, unlike the stage, and then left 4 markers with all
26 clusters; that run is the trial seen failing.
