..
   ==========================================================================
   top_relayout_01.rst
   The top laid out anew with the write register change
   ==========================================================================

============================================================
top_relayout_01: the top laid out anew, within its area goal
============================================================

1 Runs
======

The write register change of release 1.5 (``eco/rtl_relayout.patch``)
touches the write scheduler, the payload's address stage, the ingress and
the descriptor queue. Only register names survive synthesis, so the change
cannot be made as a scripted ECO on release 1.4's routed top, and the top
was laid out anew by flow/relayout.mk: the top flow of flow/igb_top.mk
with its scripts, timed with release 1.3's spare'd partition, then release
1.3's spare stage. Each run took about 15 minutes from synthesis to the
routed database at five threads. The runs below differ as listed. Run 0
lays out release 1.4's RTL by the same flow, and the figures of release
1.1's layout (top_route_16) are those of its record.

===== ================================================ ===================================
Run   RTL                                              Settings
===== ================================================ ===================================
0     release 1.4                                      flow/igb_top/settings.tcl
1     write register, pair from the FIFO tails         flow/igb_top/settings.tcl
2     as 1, with the register's load gated last        hold margins 4 and 2 ps
3     as 2, with the pair registered a cycle ahead     flow/igb_top/settings.tcl
4     as 3 (the patch as committed)                    hold margins 4 and 2 ps
5     as 4                                             as 4, setup margin 5 ps at the tree
6     as 4                                             as 4, setup margin 0
7     as 4                                             as 6, tree hold margin 2 ps
8     as 4                                             as 7, routed hold margin 1 ps
9     as 4                                             as 6, shift hold margin 0, power
                                                       recovery after the tree
10    as 4                                             as 6, shift hold margin 0
11    as 4                                             as 10, routed hold margin 1 ps
12    as 4                                             as 10, routed hold margin 0
                                                       (flow/relayout/settings.tcl)
===== ================================================ ===================================

2 Figures
=========

The flow's final figures are listed below, before the spare stage. Slack
is the flow's own, on its extraction.

===== ============ ============ ============ =========== ============
Run   Setup at SS  Hold at FF   Cell area    Placed      Hold buffers
===== ============ ============ ============ =========== ============
0     +8.1 ps      +9.2 ps      9,681.6 um2  64,358      12,613
1     -0.2 ps      +6.8 ps      9,791.5 um2  63,284      10,323
2     -21.2 ps     +4.2 ps      9,676.2 um2  59,473      6,862
3     +5.1 ps      +8.6 ps      9,623.8 um2  60,728      6,770
4     +14.1 ps     +6.7 ps      9,597.2 um2  60,372      6,370
5     +24.4 ps     +6.6 ps      9,439.5 um2  59,860      5,903
6     +36.0 ps     +6.6 ps      9,424.5 um2  59,591      5,640
7     +24.3 ps     +6.6 ps      9,458.0 um2  59,969      5,853
8     +26.2 ps     +5.5 ps      9,445.4 um2  59,756      5,635
9     +30.5 ps     +6.6 ps      9,415.9 um2  59,410      5,431
10    +36.0 ps     +6.6 ps      9,414.2 um2  59,414      5,463
11    +36.0 ps     +5.4 ps      9,403.3 um2  59,210      5,251
12    +36.1 ps     +5.3 ps      9,393.6 um2  59,039      5,084
===== ============ ============ ============ =========== ============

Run 12, the committed settings, was rebuilt from the committed files into
build/relayout with a byte-equal DEF. Its spare stage placed the plan's
70 clusters, 823 spares and 70 tie cells, with no route marker, and left
setup at +36.1 ps at SS and hold at +4.3 ps at FF. The top then holds
9,489.5 um2 in 59,932 cells, against the goal of 9,500 um2. Run 4 with its
spares held 9,693.1 um2. Global route ended with one edge over capacity
in both.

The cell breakdown of runs 0, 4 and 12 against release 1.1's layout is
given below in um2.

================ ============ ============ ============ ============
Class            top_route_16 Run 0        Run 4        Run 12
================ ============ ============ ============ ============
synthesis        7,212.4      7,225.1      7,288.8      7,275.4
clock tree       170.3        159.0        153.1        153.1
hold             582.1        894.5        537.9        457.8
scan             65.1         67.9         66.3         66.3
port buffers     127.8        136.6        133.5        132.4
repair buffers   1,176.2      1,195.3      1,414.6      1,305.5
total            9,336.8      9,681.6      9,597.2      9,393.6
================ ============ ============ ============ ============

3 Causes
========

In run 1 the sizing after the tree resized 20,207 cells, against 6,738 in
run 0. Its worst paths ran from an ingress's class register through the
tail select, the pair compare and the pair arbitration into the crossbar
select and the pairs' write registers, 21.2 ps short at SS in run 2.
Registering the pair a cycle ahead (run 3) halved the resizing to 9,569
cells and took 110 um2 off the area after the tree, against a run of run
2's RTL at the stock settings (9,530.8 um2 after the tree; its final
figures were overwritten before they were read), but the crossbar's
data inputs then set the pace, and the buffers on the ingress's link data
rose from 2,732 in run 0 to 3,510 in run 4.

Hold buffers grew in runs 0 and 1 through the routed repair, which pads
every endpoint under its 5 ps margin: it found 543 endpoints under hold on
the extracted wires of run 0, against 5 in release 1.1's layout. In run 0
most of the added buffers stood before the ingress's request registers and
the header store, and in run 1 before the payload macros' pins. The margins
of 4 ps after the tree and 2 ps on the routed wires (runs 2 and 4) brought
the hold buffers under release 1.1's count. The sign-off read hold 2.2 ps
below the flow in run 0.

4 Result
========

The setup margin at the tree bought area that the routed repair did not
need: at 15 ps it ended at +14.1 ps, at 5 ps at +24.4 ps and at none at
+36.0 ps, each time with less area (runs 4 to 6). The hold margins of the
routed repairs padded endpoints that met hold: the routed margin at 0 and
the shift mode's at 0 took run 6's 5,640 hold buffers to 5,084 (run 12),
and hold at FF stayed above +4 ps. A lower hold margin at the tree (runs 7
and 8) and a power recovery after the tree, which took back every move it
tried (run 9), gave no area. Run 12 meets the area goal by 10.5 um2, a
margin smaller than the spread between runs of one RTL at one setting.
The sign-off of run 12's layout is run relayout_signoff_01.
