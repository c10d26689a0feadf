..
   ==========================================================================
   README.rst
   Layout runs of Guingamp-IGB
   ==========================================================================

=====================
Guingamp-IGB runs
=====================

1 Runs
======

Each run that decided something has a record in this folder. Timing is at
the slow corner (SS, 0.63 V, 100 C) with ideal clocks, the functional SDC,
its 5% derates and its uncertainty, on placement parasitics. Setup and hold
are the worst slack over both clocks, TNS is the sum over failing setup
endpoints, and overflow is that of a global route of the placed design.
Area is the standard cell area after detailed placement, taps excluded.
From port_cts_01 on, the clocks are propagated, hold is the worst of the SS
and FF corners, and routed runs are timed on extracted parasitics. Their
DRC count is that of the router's checker after detailed routing. A figure
that the run did not keep is marked so.

The runs are listed below, oldest first.

=============== ========== ======== ========= ======== ======== ======== ========
Run             Stage      Setup ps TNS ps    Hold ps  Overflow DRC      Area um2
=============== ========== ======== ========= ======== ======== ======== ========
port_place_01   placement  -1727.5  -179030.7 -4.6     not kept not run  not kept
port_place_02   placement  -106.6   -15505.3  -4.6     not kept not run  not kept
port_place_03   placement  +42.1    0.0       -4.6     0        not run  3648.5
port_place_04   placement  +49.5    0.0       -4.6     0        not run  3647.5
port_place_05   placement  +26.4    0.0       +20.7    0        not run  3691.7
port_place_06   placement  +29.6    0.0       +20.6    0        not run  3691.7
top_place_01    placement  -73.4    -1098.9   -243.3   35       not run  7525.6
top_place_02    placement  +31.7    0.0       +23.4    153      not run  7690.0
top_place_03    glob. rte. -115.6   -1756.3   -113.0   0        not run  7926.2
top_place_04    glob. rte. -135.4   -2938.0   -115.2   0        not run  8082.9
port_cts_01     clock tree +2.6     0.0       +8.7     not run  not run  4151.7
port_route_01   routed     +20.6    0.0       +0.6     0        0        4208.0
port_route_02   routed     +24.8    0.0       +10.0    0        0        4262.9
top_cts_01      clock tree -148.7   -823.0    +8.6     not run  not run  8485.7
top_route_01    routed     -192.0   -10617.6  -57.8    0        700      8485.7
top_route_02t   glob. rte. -411.6   -56968.8  -74.7    1238     not run  8485.7
top_route_02    routed     -192.1   -10957.9  +5.7     0        718      8959.4
top_route_03    routed     -109.0   -5091.1   +9.9     not run  685      8921.3
top_route_04    routed     -239.3   -13659.0  +9.5     not run  963      8499.3
top_route_05    routed     -169.3   -14589.3  +9.9     not run  779      8590.5
top_route_06    routed     -199.5   -14232.9  +9.9     not run  444      8628.2
top_route_07    routed     -199.5   -14269.8  +9.9     not run  444      8628.2
top_route_08    routed     -253.8   -18826.9  +9.9     not run  34       8774.4
top_route_09    routed     -189.4   -10594.4  +10.1    not run  39       8547.6
top_place_05    placement  +7.3     not kept  not kept not kept not run  not kept
top_route_10    routed     +9.7     0.0       +9.6     not run  0        not kept
top_route_11    routed     +5.1     0.0       +8.7     not run  0        not kept
top_route_12    clock tree -299.9   not kept  not kept failed   not run  not kept
port_route_03   routed     +37.1    0.0       +6.3     not run  0        not kept
top_route_13    routed     +49.9    0.0       +9.4     not run  0        not kept
top_route_14    clock tree +55.4    0.0       not kept not run  stopped  not kept
port_route_04   routed     +18.4    0.0       +6.1     not run  0        4249.9
top_route_15    routed     +24.8    0.0       +5.1     not run  0        10328.5
port_route_05   routed     +10.1    0.0       +9.8     not run  0        4192.9
top_route_16    routed     +23.4    0.0       +5.8     13       0        9343.0
port_eco_01     tag ECO    +10.1    0.0       +9.8     not run  0        4193.6
top_eco_01      tag ECO    +20.5    0.0       +5.8     not run  0        9337.3
port_spare_01   spares     +10.1    0.0       +9.9     not run  0        4230.0
top_spare_01    spares     +21.8    0.0       +5.8     not run  0        9433.2
port_route_06   routed     +21.7    0.0       +8.4     not run  not kept 4276.4
top_route_17    routed     +1.0     0.0       +6.5     not run  not kept 9707.6
top_fix_01      fix ECO    +21.8    0.0       +5.8     not run  0        9440.2
top_relayout_01 spares     +36.1    0.0       +4.3     1        0        9489.5
top_relayout_02 spares     +36.2    0.0       +4.3     1        0        9493.0
=============== ========== ======== ========= ======== ======== ======== ========

2 Records
=========

- port_place_01.rst: first placement of the partition's netlist.
- port_place_02.rst: the link inputs and the lnk_ready pins.
- port_place_03.rst: link pins in slices or in one block.
- port_place_04.rst: the power grid against the partition's drop share.
- port_place_05.rst: port buffers, and the same scripts in OpenROAD.
- port_place_06.rst: the M5 strap pitch, and the present placement.
- port_checks.rst: the stage and target checks, each seen to fail on a
  broken input.
- port_cts_01.rst: scan chains, the clock tree and the FIFO macros' early
  branch.
- port_route_01.rst: routing, the first ECO and the first sign-off of the
  routed partition.
- port_route_02.rst: hold in the shift mode, the straps over the macros,
  and the sign-off of the present layout.
- top_place_03.rst: the causes of the top's congestion, the header store by
  half, wider pair columns and row gaps.
- top_place_04.rst: repair on the global route's wires, the scan ports'
  budget, two RTL changes and the present placement.
- synth_01.rst: cell counts at first synthesis and the payload bank count.
- top_cts_01.rst: scan chains of the top, the clock tree and the macros'
  branch, and the partitions moved onto the track grid.
- top_route_01.rst: routing, the ECO stage, the stream and the first
  sign-off checks of the top.
- port_signoff_01.rst: the whole sign-off run of the partition, SIGNOFF
  PASS.
- top_route_02.rst: markers at the descriptor queue's pins, a centre
  capacity trial, the macros' branch and hold repair on the routed layout.
- top_route_03.rst: scan chains ordered by clock-gate group, fewer hold
  buffers, and the macros' branch that now lands late.
- top_route_04.rst: the core clock mux at the die centre, no copies of
  clock gates, and the hold buffers back under 10%.
- top_route_05.rst: the descriptor queue's channel and the macro branch's
  routing allowance; the macro group meets its schedule.
- top_route_06.rst: the descriptor queue's pins entered along M4 under a
  V4 blockage; route markers 779 to 444.
- clean_signoff_01.rst: make signoff on a fresh clone, both levels'
  whole sign-off and the project's own checks.
- top_route_07.rst: the routed repair without its slew step (trial, not
  kept).
- top_route_08.rst: chains of their own for the scan clock to the rx clock
  muxes.
- top_route_09.rst: a buffer behind every top port; the best top layout so
  far.
- top_signoff_01.rst: the whole sign-off runs of the routed top on
  top_route_06 and top_route_09.
- top_place_05.rst: pair columns and a deeper egress band (trials, not
  kept).
- top_route_10.rst: a write data register per bank pair, the grid's via
  stacks within the deck, and the routed tree's ECO.
- top_route_11.rst: repair margins after the tree, and the rx scan clock
  chains measured in the shift mode.
- top_route_12.rst: repair after the tree on global-route wires (trial,
  stopped at the routing stage's global route).
- port_route_03.rst: the partition with its whole drop count crossing, in
  a grown outline (not kept).
- top_route_13.rst: the mode ports freed and estimated again for the
  repair after the tree.
- top_route_14.rst: the tree stage's setup repair without buffers, and the
  pin access stop on the grown partition.
- port_route_04.rst: the partition in its frozen outline; the layout of
  release 1.0.
- top_route_15.rst: the top from its floorplan with every fix of this
  pass; the layout of release 1.0.
- port_signoff_02.rst, top_signoff_02.rst: the whole sign-off runs of the
  release 1.0 layouts.
- clean_signoff_02.rst: make signoff on a fresh clone of commit 22c18e2.
- clean_signoff_03.rst: make signoff on a fresh clone of the release
  commit 1a5f860: SIGNOFF PASS at both levels, the own checks pass.
- release_01.rst: the release runs (``signoff run --release``) of both
  levels and make handoff on the same checkout.
- drc_review_01.rst: other draws of the sign-off's drc windows on the
  release layouts.
- power_01.rst: release 1.0's power by cell class, unit and SRAM, with
  the SRAMs' enable duty.
- port_route_05.rst: the partition with clock gates on its SRAMs and data
  registers; the present partition layout, and its whole sign-off.
- top_route_16.rst: the top with its clock gates and the area recovered;
  the present top layout.
- top_signoff_03.rst: the whole sign-off run of top_route_16, SIGNOFF
  PASS.
- power_02.rst: the power of both present layouts by class, unit and
  SRAM, against release 1.0.
- mutants_01.rst: the top's mutant draw by the locked testbench alone,
  and the equivalence proof of its survivor on the rx FIFO's write gate.
- clean_signoff_04.rst: make signoff on a fresh clone of the release
  commit e8c3ab0: SIGNOFF PASS at both levels, the goals of release 1.1
  met, the own checks pass.
- release_02.rst: the release runs of both levels (the top fails on its
  mutant draw alone) and make handoff on the same checkout.
- port_eco_01.rst: the service tag ECO of release 1.2 on the routed
  partition of port_route_05, and its sign-off.
- top_eco_01.rst: the service tag ECO on the routed top of top_route_16,
  and the first attempt's unbounded repair.
- clean_signoff_05.rst: make signoff of release 1.2 on a fresh clone of
  55f70ad: SIGNOFF PASS for both ECO configurations, 15 of 16 own checks
  in the run and the power breakdown after its fix.
- release_03.rst: the release runs of release 1.2 (the partition passes,
  the top's run did not end) and make eco-handoff on the same checkout.
- release_04.rst: the top's release runs of releases 1.2 and 1.1 made
  again; both fail on the same mutant draw alone, with the same five
  survivors. make ci on a fresh clone.
- port_spare_01.rst: the spare cells of release 1.3 on the routed
  partition of port_eco_01, its sign-off and the trial of a fix.
- top_spare_01.rst: the spare cells on the routed top of top_eco_01, its
  sign-off and the trial of a fix.
- clean_signoff_06.rst: make signoff of release 1.3 on a fresh clone of
  91fa85d, with both spare configurations and the own checks.
- release_05.rst: the release runs of release 1.3, make spare-handoff on
  the same checkout, and make ci on a fresh clone.
- rx_drop_01.rst: ``line_rate`` over 40 random clock combinations, at
  1,518 and 600 bytes and with both thresholds at 511, before and after the
  body FIFOs' start pairs were spread.
- route_17.rst: both levels laid out anew from the changed RTL (runs
  port_route_06 and top_route_17), over release 1.1's area goals, and set
  aside for an ECO.
- top_fix_01.rst: the start pair and pool write ECO of release 1.4 on the
  spare'd top, its three attempts and its figures.
- clean_signoff_07.rst: make signoff of release 1.4 on a fresh clone.
- mutants_02.rst: the top's survivor 23 and the lead frame of run order,
  which no longer read pair 2 under the spread start pairs; line_rate
  with the mutant.
- bank12_01.rst: the bench's runs with the top at 12 payload banks.
- clean_signoff_08.rst: make signoff of release 1.4 on a fresh clone of
  533567c, with run order's pair 2 check: SIGNOFF PASS at both levels, the
  own checks pass.
- release_06.rst: the release runs of release 1.4 (the top fails on its
  mutant draw alone), make fix-handoff on the same checkout, and make ci
  on a fresh clone.
- rx_drop_02.rst: the line rate cases and sweeps at 12, 16 and 20 banks on
  release 1.5's write register change, the stop counts and the descriptor
  limit.
- top_relayout_01.rst: the top laid out anew with release 1.5's change,
  thirteen runs, the last within the area goal with its spares.
- relayout_signoff_01.rst: the sign-offs of release 1.5's partition (PASS)
  and new top (one pin over the slew limit), and the rebuild on a fresh
  clone.
- top_relayout_02.rst: the new top rebuilt with the kit's via resistance in
  the routed extraction, a routed slew target of 305 ps and its one far
  flop clock pin moved to a nearer leaf.
- relayout_signoff_02.rst: the top's sign-off of that layout, and make
  signoff on a fresh clone.
- rx_drift_01.rst: the line rate cases and sweeps on a bench copy at 1 fs,
  with rx clocks apart by up to 100 ppm, on releases 1.4 and 1.5.
