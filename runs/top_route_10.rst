..
   ==========================================================================
   top_route_10.rst
   Pair write registers, grid stacks and routed tree ECO
   ==========================================================================

===========================================================
top_route_10: pair write registers and routed clock ECO
===========================================================

1 Cause
=======

The sign-off of top_route_09 (record top_signoff_01) missed setup by
188.5 ps at SS in three classes, missed slew at 175 pins, and counted 39
route shorts and four kinds of drc fault. The paths were read on the
layout:

- Bank writes ran from the scheduler's data register and the pair
  select through the crossbar mux into the macros. The mux of pair 1 stood
  in the column of pair 2, and its output wire was routed 201 um for 54 um
  between pins, because over the banks M6 is the only horizontal layer.
  The select's fanout took 332 ps, the mux and its wire 590 ps, and the
  macros are clocked 80 ps ahead of the top flops.
- Bank reads into the egress band had the same detours (204 um routed for
  37 um) behind weak buffers.
- The tree builder moved the ingress clock gates beside their registers,
  after the repair had buffered their enable and scan_en nets, so those
  nets crossed up to 180 um unbuffered. No repair ran after the tree.
- The grid's M5 to M8 stacks under 0.80 um M8 straps had ten rows of cuts,
  whose M6 pads stood 0.756 um tall (M6.W.2), and the stacks onto the
  partitions' M6 pins took the kit's wide bar via, whose V6 cuts stood
  34 nm apart (V6.S.1-2-3, M7.W.2).

2 Change
========

- RTL: a write data register per pair, loaded in the placement cycle
  (commit 6949fbb).
- Grid: eight rows of cuts a stack at most, and plain cuts in eight
  columns onto the partitions' pins.
- Tree stage: repair_design after the tree, and setup repair over all
  cells with 30 ps in hand, in place of the cells of failing paths.
- ECO: the macro branch's tap and the rx scan clock chains set on the
  extracted wires.

3 Results
=========

The flow's figures come from its own extraction, the sign-off's from a
whole run of the sign-off command on this layout.

================================ ============== ==============
Figure                           top_route_09   top_route_10
================================ ============== ==============
placement setup, ideal (ps)      +43.2          +46.9
tree stage setup, estimate (ps)  -129.1         +50.1
global route setup (ps)          -258.8         -75.3
markers after detailed route     81             0
setup at SS, flow (ps)           -189.4         +9.7
hold at SS / FF, flow (ps)       +22.6 / +10.1  +17.1 / +9.6
slew violations, flow            233            15
cells, no taps or fill           58,900         62,832
hold buffer share                5.45%          5.63%
macro offset at SS (ps)          -46.8          -67.7
sign-off slack                   open           all setup met; hold/shift/FF
                                                fab_credit_valid -3.3 ps
sign-off lvs                     38 shorts      pass
sign-off ir, VSS                 2.46%          2.73% (at the queue macro)
================================ ============== ==============

Flat timing (make flat-timing on this layout) met func setup at +9.7 ps at
SS and hold at both corners. The shift mode missed hold by 55.6 ps at SS
and 79.4 ps at FF at the partitions' synchronizer first stages.

4 What failed
=============

- The ECO moved the macro tap up to the mux output for a miss of 12 ps,
  a step of about 40 ps. It now moves only when a step brings the offset
  nearer.
- The rx chains were measured from the scan data arrival at each mux,
  which leaves out the muxes' own delays (87 ps for the core mux, 22 ps
  for an rx mux), so the chains were set about 65 ps off. They are now
  measured with scan_clk passing the muxes.
- The scan_en nets into the clock gates still reached 457 ps: the repair
  after the tree did not see their slew (top_route_11 and 13).
- The sign-off's size, equiv and gatesim checks did not run, because the
  synthesized netlist was moved out of the build folder while the run
  started. The ir check failed at the descriptor queue.
