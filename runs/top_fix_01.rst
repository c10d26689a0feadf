..
   ==========================================================================
   top_fix_01.rst
   Start pair and pool write ECO on the spare'd top
   ==========================================================================

=====================================================
top_fix_01: the ECO of release 1.4 on the spare'd top
=====================================================

1 Run
=====

``make fix-top fix-gds-top`` ran flow/eco/fix_patch.tcl on release 1.3's
spare'd top (run top_spare_01), rebuilt by the stages before it and held
to the hashes of releases 1.1 and 1.2. The ECO engine of release 1.2
(flow/eco/tag_eco.tcl) placed the patch's cells in fill, routed only the
nets whose pins changed and reported every path through them. The top's
final stage then filled the rows, traced the chains with the spare flops
left off them, and wrote the views. The partition is release 1.3's
(port_spare_01).

2 The patch
===========

The patch adds a gate ahead of the D pin of each pointer register whose
reset value the start pairs change, 58 in all, and 22 gates at the
CREDIT_POOL registers, as below.

========================================== ======= ===================================
Registers                                  Gates   Kind
========================================== ======= ===================================
fifo_tail, fifo_head (8 bits each)         16      OR2 with a reset net at 1 in reset
head_plus1 (8), head_plus2 (6 set, 4 cut)  18      OR2, or AND2 with a net at 0
mask0, mask1 (12 set, 12 cut)              24      OR2 and AND2
credit_pool (8)                            16      INV of QN and AO22 (keep or load)
credit_pool select, pool_change            6       AND4, AND4, NAND2, OR2, NOR2, AND2
========================================== ======= ===================================

Each gate takes the reset tree's net of the value it needs that is
nearest its register (77 nets in the tree). The changed bits are exactly
those whose cell kind differs in the synthesis of release 1.4's RTL,
which the ECO'd top's proof counts (project checks, section 12).

3 Attempts
==========

The first attempt aimed each cell at the mean of the pins that it joins.
A new cell stood at the origin until placed and counted there, so the
credit_pool gates, which join three new nets, went to the die's south-west
corner (3.9, 23.0 um), far from their registers at (126, 248 um), and the route kept 36
markers, most of them shorts on M6 near x = 165 um. With new cells counted
at their aims, the second attempt placed fix_pool_keep at the mean of a
reset net's loads, in the channel beside a partition, where detailed
placement refused it (DPL-0036). In the third, which is this run, every
gate ahead of a register aims at that register and the pool's shared
gates at the value and pool registers.

::

   eco: 80 cells added, 0 removed, 0 nets emptied
   eco: 250 filler cells removed to make room
   eco: 0 route markers left
   eco: 0 paths through the patch miss their margin

4 Figures
=========

The flow's figures before and after the ECO are compared below. The
paths through the patch are the 200 worst at each corner and check.

=================================== ============== ==============
Figure                              top_spare_01   top_fix_01
=================================== ============== ==============
setup at SS (ps)                    +21.8          +21.8
hold at FF (ps)                     +5.8           +5.8
worst setup through the patch, SS   n/a            +42.7 ps (u_grant.fifo_head[62])
worst hold through the patch, FF    n/a            +22.1 ps
cells                               60,910         60,990
cell area (um2)                     9,433.2        9,440.2
nets routed again                   n/a            186
route markers                       0              0
=================================== ============== ==============

The flow's electrical report of the final stage lists one pin,
rebuffer10739/A, at 322.38 ps against the 320 ps limit, on a net that the
ECO did not touch. The sign-off's electrical check, on its own
extraction, passes (section 5).

5 Sign-off
==========

The working checkout's sign-off of this layout (``signoff run
signoff/igb_top_fix.toml --record``) passed 29 checks and failed on
mutants alone, with setup +32.0 ps at SS, hold +4.8 ps at FF, worst slew
315.4 ps, 346.24 mW and 9,440.2 um2, and wrote the top's record rows.
``make signoff`` on a fresh clone gave the same layout byte for byte and
the same verdict (run clean_signoff_07).

While that sign-off ran, a make in the working checkout whose sub-make
did not take the -o options rebuilt the top's stages from release 1.1's
final stage on, since the final stage's script had changed. The DEFs
came out equal to their hashes and to the clone's, so the layout that the
sign-off read did not change, but its files were written again during
the run.
