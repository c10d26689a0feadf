..
   ==========================================================================
   top_route_16.rst
   The top with its clock gates and the area recovered
   ==========================================================================

==============================================
top_route_16: clock gates and recovered area
==============================================

1 Run
=====

The top of commit 874e8e1 was laid out from its floorplan with the views
of run port_route_05. Against top_route_15 it gates each SRAM clock pin by
the macro's own enable and the payload write data, the header write stages
and the head descriptors by their loads (*Guingamp-IGB specification*,
section 5.5), sizes the 22 SRAM gates to ICGx4 beside their pins, sets the
macro branch's flavours at the tree stage and on the extracted wires, runs
the sizing after the tree at a low area price with 15 ps of setup in hand,
and repairs the routed pins over their slew limits. ``make final-top
gds-top`` ran from the floorplan to the routed database in 32 minutes at
five threads, of which the detailed route took 989 s, and from the ECO on
in 15 minutes. The stages before the ECO were rebuilt from the floorplan in
a second checkout and gave a byte-equal DEF.

2 Where the area went
=====================

The cell breakdown of top_route_15 put 1,801 um2 into 11,476 repair
buffers and 7,494 um2 into the synthesized cells, which repair had sized.
The logs of that run gave the cause. Timing-driven global placement kept
8,389 buffers (606 um2), and the sizing after the tree, which repairs setup
with 30 ps in hand on placement estimates, upsized 17,751 cells for
1,283 um2: its near-miss price of area against period rises up to 81 times
the far one, so paths a few picoseconds short were paid for in bulk. The
same repair at a price of 0.2 closed the same endpoints for 514 um2 (runs
on that layout's tree database, each taken back after it was measured).
The router's buffering against neighbour switching, 18,957 buffers on
6,017 nets, is taken back with its round in the ECO and is not in the
layout.

3 Runs that decided
===================

Each run below started from the floorplan with the gated RTL, unless
noted. The figures of the stopped runs are those of the stage named.

===== ================================== =============================================
Run   Settings                           Result
===== ================================== =============================================
a     release 1.0's settings             route ended with 66 markers after 440 s;
                                         stopped in the ECO
b     price 0.2 in every stage           global route overflowed 105 edges (139% of
                                         what detailed routing fills at (148, 101)
                                         um); 2,305 markers after 11 minutes of
                                         detailed route, stopped
c     price 0.2 from the tree on,        tree stage 9,186.0 um2, +59.3 ps; route 17
      30 ps setup margin                 minutes; stopped in the ECO
d     as c with 15 ps                    final 9,336.8 um2, +10.1 ps, but 79 pins over
                                         the slew limit, the worst 663 ps
e     price 0.2 for the sizing after     final 9,343.0 um2, +23.4 ps, one pin over the
      the tree only, 15 ps, routed       flow's slew limit; sign-off failed electrical
      limit repair by driver and buffer  on it, 355 ps at SS
16    as e, with detoured nets routed    final 9,336.8 um2, +20.5 ps, no pin over the
      again within a bound               flow's limits
===== ================================== =============================================

At the low price the placement's own repair left more buffers and the
centre overflowed (run b), so placement keeps the stock price. In run d
the hold repairs of the ECO and shift stages at the low price chose weak
cells, and the long scan and repair hops between the gate groups of the
new clock gates came out of the crowded centre up to twice their limit.
The routed repair that would have mended them was taken back with its
round (RCX-0912, it took the wires of too many nets), so the ECO and shift
stages now size up each such net's driver, or buffer the pin halfway where
the driver has no larger drive, and route the changed nets again. In run e
one pin stayed over: the halfway buffer's input, on a hop of 43 um that the
router took 189 um round the centre. A net whose route is more than half as
long again as its span is now routed again within 1.2 times its span plus
10 um. In top_route_16 the ECO so routed 15 nets (spans of 41 to 150 um
that had taken 86 to 329 um) and sized up 34 drivers, and the shift stage
sized up one more.

4 Figures
=========

The flow's final figures of both layouts are listed below. Slack is the
flow's own, on its extraction.

================================ ============== ==============
Figure                           top_route_15   top_route_16
================================ ============== ==============
setup at SS (ps)                 +24.8          +20.5
hold at SS / FF (ps)             +18.0 / +5.1   +20.4 / +5.8
markers after the ECO            0              0
pins over the flow's slew limit  1              0
macro offset at SS, ECO (ps)     -62.6          -78.6
placed cells                     61,634         60,012
cell area (um2)                  10,328.5       9,336.8
SLVT share of cells              12.22%         11.59%
global route overflow (edges)    1              13
================================ ============== ==============

The cell breakdown of both layouts is listed below.

================ =============== =============== =============== ===============
Class            15 cells        15 um2          16 cells        16 um2
================ =============== =============== =============== ===============
synthesis        38,833          7,494.2         38,316          7,212.4
tie              71              3.1             71              3.1
clock tree       990             163.2           1,043           170.3
hold             7,990           606.8           7,756           582.1
scan             622             107.0           635             65.1
port buffers     1,652           153.1           1,652           127.8
repair buffers   11,476          1,801.0         10,539          1,176.2
total            61,634          10,328.5        60,012          9,336.8
================ =============== =============== =============== ===============

Against top_route_15 the repair buffers lost 624 um2 and the synthesized
cells 282 um2, which the sizing after the tree no longer upsized in bulk,
and the scan distribution 42 um2.

The ECO measured the macro group at -64.9 ps on the extracted wires with
the tap's delay buffers kept, since one step is 34.4 ps, and the branch's
tap, trunk and quarter drivers and the 22 gates then took the flavours
that brought it to -78.6 ps. The rx scan clock chains came 51 to 59 ps
early against the new partition's insertion and took two delay buffers
each.

5 Checks on this layout
=======================

- ``make flat-timing``: func setup +20.5 ps at SS and +178.4 ps at FF,
  hold +20.4 ps at SS and +5.8 ps at FF; shift setup +473.8 and +735.6 ps,
  hold +20.4 and +5.8 ps. Both modes pass.
- ``make skew-schedule``: every target met, the top macro group at
  -82.0 ps at SS and -41.6 ps at FF against -80 and -45
  (doc/skew_schedule.rst).
- ``make hold-buffers``: 5.13% in the partition and 6.23% at the top
  (doc/hold_buffers.rst).
- The floorplan checks of both levels, the partition's clock report, the
  four-state reset check, the scan shift checks of both levels and ``make
  gating-compare`` pass.
- The sign-off of this layout is run top_signoff_03.

6 Open
======

- The global route of the routing stage overflows 13 edges in the centre
  column (137% of what detailed routing fills at (148, 59) um, 16.5% of
  the die over 100%, against 1 edge and 15.1% in top_route_15). The
  detailed route closed with no marker, in 989 s against about 240, and the
  ECO's reroutes left 12 markers that the shift stage's route closed.
- Long scan hops come from the chain order by gate group, which the new
  register gates cut into more groups. Their routes were bounded in the
  ECO, not shortened at the stitch.
