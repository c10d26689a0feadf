..
   ==========================================================================
   top_route_15.rst
   The top from its floorplan with every fix of this pass
   ==========================================================================

===================================================
top_route_15: the top with the frozen partition
===================================================

1 Run
=====

The top was laid out from its floorplan with the views of run
port_route_04 (the partition in its frozen outline) and the flow of commit
22c18e2: the pair write registers and grid stacks of top_route_10, the
repair margins of top_route_11, the mode ports freed and estimated again
before the repair after the tree (top_route_13), the tree stage's setup
repair without buffering (top_route_14), the descriptor queue's denser
straps, and the shift-mode hold stage. ``make final-top gds-top`` ran it
in about ten minutes at five threads. The same commit rebuilt from a clean
checkout (run clean_signoff_02) gave a byte-equal DEF and the same
figures.

2 Figures
=========

Slack is the flow's own, on its extraction, at the worst of the func and
shift modes that each stage loads.

================================ ============== ==============
Figure                           top_route_13   top_route_15
================================ ============== ==============
setup at SS, tree stage (ps)     not kept       +63.6
setup at SS, global route (ps)   not kept       -38.8
setup at SS, flow final (ps)     +49.9          +24.8
hold at SS / FF, flow final (ps) +13.5 / +9.4   +18.0 / +5.1
markers after detailed route     0              1
markers after the ECO            0              0
slew over the flow's limit       21             1
hold buffer share                5.52%          5.88%
macro offset at SS (ps)          -70.3          -61.4
placed cells                     not kept       61,634
cell area (um2)                  not kept       10,328.5
SLVT share of cells              not kept       12.22%
================================ ============== ==============

The one slew over the flow's limit is at _051616_/A, an inverter on a
100 um net from a load buffer by ingress 0's link status register to the
grant logic in the centre: 339 ps against 320 in the flow's extraction,
and 301 ps in the sign-off's (run top_signoff_02), which passes. The
routed repair ended short of its rounds on it (RCX-0970).

The ECO measured the macro group at -62.6 ps against -80 at SS and kept
the branch, since the step of one delay buffer (39.2 ps) is wider than the
miss of 17.4 ps; the skew schedule reads -61.4 ps at SS and -33.3 ps at FF,
within 20 ps of both targets. The rx scan clock chains were set level with
the core tree: chain 0 lost a delay buffer, chain 1 gained one, chains 2
and 3 stood within 15 ps.

3 Checks on this layout
=======================

- ``make flat-timing``: func setup +18.4 ps at SS, hold +18.0 ps at SS and
  +5.1 ps at FF; shift hold +18.0 ps at SS and +5.1 ps at FF. Both modes
  pass.
- ``make skew-schedule``: every target met (doc/skew_schedule.rst).
- ``make hold-buffers``: 5.13% in the partition and 5.88% at the top
  (doc/hold_buffers.rst).
- The sign-off of this layout is run top_signoff_02.
