..
   ==========================================================================
   top_spare_01.rst
   Spare cells on the routed top
   ==========================================================================

===========================================
top_spare_01: spare cells on the routed top
===========================================

1 Run
=====

The spare stage (``flow/spare/igb_top.tcl``, make target ``spare-top``)
ran on release 1.2's routed top (run top_eco_01, DEF hash in
``eco/tag.sha256``, which matched), timed with the spare'd partition's
views of run port_spare_01, whose abstract is byte-equal to release 1.2's.
It took about four minutes at five threads, of which the detailed route
took 24 s and the router's mending 5 s. The top's spare sign-off
(``signoff run signoff/igb_top_spares.toml -j 4 --record`` in the working
checkout at commit 0e89a58, with the partition's GDS and views of
port_spare_01) gave SIGNOFF PASS with 30 checks passed, the frozen (53
changes allowed by the pattern spare_*_flop*), goals and levels checks
among them. The fresh-clone run is recorded in
clean_signoff_06.

Two faults were found in earlier runs of the stage and fixed in it:

* The legalizer, run with every start cell locked, moved 33 spares up to
  71.5 um from places that the placement check passes as they are. The
  XNOR spare of cluster 47 then lay 51 um from a logic cell, against the
  radius of 45 um. The top's stage no longer runs the legalizer, and the
  placement check passes the spares where the stage puts them.
* The grid dropped its centres over the partitions, which left the port
  buffers and hold buffers of the die-edge channels up to 110 um from a
  spare. Seventeen reach clusters, which hold no flop, now cover them.

2 Spares
========

The stage placed 70 clusters: 49 of an 11 x 8 grid (pitch 32.99 x 35.37
um; 29 centres moved off a macro, 39 dropped over the partitions or
within half a pitch of another), four at the focus units (admission,
grant loop, egress, configuration decode) and 17 for reach at the die's
edges and corners and between the payload banks. It removed 3,403 filler
cells, and 78 spares and ties joined the egress band's region, which
their places lie in. The spares and ties by kind are given below.

===================== ===== ========== ==============================
Cell                  Count Area um2   Note
===================== ===== ========== ==============================
INVx2_ASAP7_75t_L     140   8.165      two a cluster
BUFx2_ASAP7_75t_L     70    5.103
NAND2x1_ASAP7_75t_L   70    6.124
NOR2x1_ASAP7_75t_L    70    6.124
AND2x2_ASAP7_75t_L    70    6.124
OR2x2_ASAP7_75t_L     70    6.124
XNOR2x1_ASAP7_75t_L   70    12.247
AOI22x1_ASAP7_75t_L   70    10.206
OAI22x1_ASAP7_75t_L   70    10.206
SDFHx1_ASAP7_75t_L    53    19.319     none in the reach clusters
TIEHIx1_ASAP7_75t_L   70    3.062      spare constant one
TIELOx1_ASAP7_75t_L   70    3.062      tie cell, 24 inputs each
total                 893   95.864
===================== ===== ========== ==============================

The 53 spare flops lie on 51 leaves, 33 of them behind a clock gate, as
most of the top's registers are (9,356 of 12,342). The farthest lies
24.1 um from the nearest pin of its leaf. The 70 tie nets and the 51
leaves were routed, and the router's mending left no marker. No cell of
release 1.2 moved.

``make spare-check-top`` passed every item: counts and areas by kind,
1,629 inputs on their tie nets, every output open, the largest distance
from a logic cell to a spare of any kind 37.58 um against the radius of
45 um (the flop's counted from the 12,340 registers), the flops' domains
and leaves, and the places.

3 Figures
=========

The table gives the sign-off's figures of release 1.2 (run
clean_signoff_05) and of this run.

====================================== ============== ==============
Figure                                 Release 1.2    Spares
====================================== ============== ==============
setup at SS, func                      +32.2 ps       +32.2 ps
setup at TT, func                      +157.1 ps      +157.1 ps
setup at FF, func                      +194.3 ps      +194.3 ps
hold at SS, func                       +20.6 ps       +20.6 ps
hold at FF, func and shift             +4.8 ps        +4.8 ps
worst slew at SS                       315.6 ps       315.4 ps
clock skew, core_clk                   35.6 ps        35.7 ps
power at TT, workload                  345.29 mW      345.51 mW
leakage power                          2.841 mW       2.842 mW
clock power                            4.234 mW       4.253 mW
static IR drop, VDD and VSS            1.39%, 1.50%   1.39%, 1.50%
cell area                              9,337.3 um2    9,433.2 um2
placed cells                           60,017         60,910
cells added, removed, resized, moved   12, 7, 0, 0    823, 0, 0, 0
nets rerouted                          40             404
mutants, all and control               86.7%, 85.0%   86.7%, 85.0%
====================================== ============== ==============

No timing repair ran: the stage's slack gate found setup and hold met at
every corner. The sign-off counts 404 nets rerouted: the 121 new or
touched nets and 283 neighbours whose wires the router moved. The spares
add 0.22 mW, most of it the spare flops' clock pins, and the drop of
neither rail moves by more than 0.01 point. The mutant check names the
survivors 8, 28, 29 and 31 of release 1.2's draw on the same RTL, and its
note gives 83.3% by the design's own bench alone, which binds at a
release, as in release 1.2.

4 Trial of a fix
================

``make spare-trial-top`` with one cluster (spare_51, at the egress)
joined its 12 inputs and routed its 13 new and cut nets with no marker,
no net unrouted and no cell changed. With the four focus clusters at
once (spare_49 to spare_52, 52 nets) the router left 2,266 markers after
its passes and its mending, most of them on base nets that it had torn up
around the new ones, although the stage's own route of 121 new and
touched nets on the same layout closed with none. The cause was not
found. A fix that uses one cluster of the top routes; one that uses
several at once has not been shown to, and is listed as open.
