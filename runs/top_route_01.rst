..
   ==========================================================================
   top_route_01.rst
   Top routing, ECO, stream and first sign-off
   ==========================================================================

=============================================
top_route_01: routing of the top, first pass
=============================================

1 Run
=====

The clock tree database of top_cts_01 was routed on M2 to M7, with clocks
on M4 to M7, and taken through the ECO stage, fill, extraction and the
stream. Every stage ran at five threads. The route does not close, so this
layout is not signed off.

2 Global route
==============

The global route took 18 s and ended without overflow. As at placement,
15.5% of the die asks for more than the detailed route can fill, up to
139% near (164.2, 114.0) um in the logic column between the bank rows.
Its figures price some clock nets of the tree far above the tree stage's
estimate. One net of 10 um between two leaf buffers read 204.6 ps, and a
capture clock under a gated branch arrived at 639 ps against 388 ps at
its launch flop. Two repairs on these figures were tried and dropped,
both on the placement from before the partitions moved onto the grid:

======================================== ==================================
Repair on the global route               Result
======================================== ==================================
slew, setup and hold                     13,350 hold buffers, overflow of
                                         38,983 tracks (GRT-0232)
slew and load alone                      44,491 buffers against neighbour
                                         switching over the blocks, overflow
                                         of 39,951 tracks
======================================== ==================================

The stage therefore routes without repair, and timing is repaired on
extracted parasitics by the ECO stage.

3 Detailed route and ECO
========================

The detailed route took 872 s and stopped after eight rounds with 996
markers (304 shorts, 268 spacing, 256 end-of-line keep-out), most on M4
and M6 in the crowded centre. The ECO stage let the router go on from its
own wires for 149 s and mended the markers in place, which left 732. The
router named the cause:

.. code-block:: text

   Why: the count falls too slowly to reach 0 (932 to 948 in 16 passes).
   Cure: fewer wires over blocks (most over u_desc_queue.u_store.u_macro)

One round of repair on extracted parasitics (252 s) kept no change, and
700 markers remain. The extraction counts 455 opens and shorts among
them, so every extraction of this layout runs with connection faults
allowed.

4 Results
=========

The extracted timing of the routed top is given below against the tree
stage's estimate.

==================== ============ ============ ============
Figure               tree, SS     routed, SS   routed, FF
==================== ============ ============ ============
setup (ps)           -148.7       -192.0       +138.7
TNS (ps)             -823.0       -10,617.6    0.0
failing endpoints    28           280          0
hold (ps)            +16.8        -45.4        -57.8
hold failing         0            246          609
==================== ============ ============ ============

The worst setup path is a write into a bank, which the macros' early
clock costs about 90 ps:

.. code-block:: text

   u_write_sched.place_data[30]   u_payload.g_pair[4].u_low.u_macro   -192.0

The worst hold paths are shift links between the request registers of
two ingress units, whose clock gates sit on different branches
(g_ingress[0].u_ingress.request_header[90] to
g_ingress[1].u_ingress.request_header[91], -57.8 ps at FF). The routed
tree spreads these branches further apart than the placement estimate
did.

The final layout holds 58,109 cells (8,485.7 um2, taps and fill
excluded), 7.19% of them SLVT, with hold buffers at 6.78% of the cell
area. Wire length is 1,672,887 um, none on M8 or M9. final.tcl traced all
24 chains (11,348 flops) through the repair buffers, and the slew report
lists shift links and clock gate enables of up to 842 ps against the
limit of 320 ps. The stream merged the partition's GDS and the kit's cell
layouts into a GDS of 321 cells, with the SRAMs as empty cells.

5 Sign-off
==========

The sign-off command was run on the final DEF and GDS for its slack,
electrical and clocks checks only. It took 24.7 minutes, and each check
ended OPEN, since signoff/pending lists it:

.. code-block:: text

   fail setup/func/SS: -0.25842 ns, u_write_sched.place_data[30]$_DFF_P_/QN to
        u_payload.g_pair[4].u_low.u_macro/wd_in[30]; 701 of 27259 endpoints miss
   fail hold/func/FF: -0.062743 ns, g_ingress[0].u_ingress.request_header[376]$_DFF_P_/QN
        to g_ingress[1].u_ingress.request_header[379]$_DFF_P_/SI; 636 of 27251 endpoints miss
   fail slew/func/SS: 200 pins over; worst g_ingress[2].u_ingress.header_beat0[137]$_DFF_P_/SI 0.7868 ns
   fail port_buffers: 44 ports meet logic with no buffer or pad between
   fail slew/func/TT: 66.818 ps (at most 60), g_ingress[1].u_ingress.skid_data[217]$_DFF_P_/CLK

Its figures are given below.

==================================== ============
Figure                               Value
==================================== ============
setup at SS, TT, FF (ns)             -0.258, +0.093, +0.224
hold at SS, TT, FF (ns)              -0.051, -0.054, -0.063
mean core_clk arrival at SS (ns)     0.380
clock skew, top registers (ns)       0.107
port skew (ns)                       0.021
clock pin slew at TT (ps)            66.8
==================================== ============

Setup at SS reads 66 ps worse than the flow's own extraction. The whole
sign-off was not run, because these three checks alone took most of the
time that was left.

6 Not checked
=============

The FF offset of the macro group, the skew through the hierarchy on
extracted parasitics, and the flat timing across the partitions were not
measured. The ECO's repair made no change, and no second round was run
within the time of this pass.
