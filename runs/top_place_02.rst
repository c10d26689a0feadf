..
   ==========================================================================
   top_place_02.rst
   Top placement on the partition's own views, and the present placement
   ==========================================================================

=================================================
top_place_02: partition views and placement
=================================================

1 Partition views
=================

The partition's own abstract (63.99 x 127.98 um) and slow timing view
replaced the provisional ones, and the die became 360.72 x 277.56 um with
the floorplan of top_place_01's third run. Placement then fell apart. Global
placement added 68% to the cell area in its first timing-driven repair
(against 11% before), the ingress registers of each partition spread over
the whole width of the die, and repair_design found 3,767 long wires. The
payload read missed by 450.7 ps through ten max-length buffers, and the
worst slack was -787.0 ps.

Each change below was made to a copy of the view, kept in the build
folder, and judged by global placement alone. The cause was the view's
clock-tree-path arcs. With the first views they gave 839 ps, the delay of
the partition's core_clk net before it had a clock tree. The later views
give 0 ps, and the placement still blew up while the arcs were present.

=================================== ================= ============
Partition view                      Timing-driven     Setup ps
                                    area added
=================================== ================= ============
as delivered                        +54.4%            not kept
provisional model                   +11.0%            -204.4
clock pins at 4 fF                  +54.3%            -418.6
no slew or load limits              +54.4%            -757.9
no clock-tree-path arcs             +12.0%            -401.3
later view (0 ps arcs), arcs kept   +54.4%            -831.5 [1]_
later view, arcs removed            +12.2%            -237.5
=================================== ================= ============

.. [1] After repair_design and detailed placement, not global placement
   alone.

The runs that follow used the view without those arcs. That copy is not
the partition's deliverable, so the partition's views need the arcs left
out until the partition has a clock tree (or, once it has one, a top run
to show that its arcs do no harm). With the delivered view the stage also
stops, as it should, on 72 unconstrained endpoints: the view has no arcs
to scan_out, and the partition's reset pins have no constraint in the
top's SDC. These runs went on past that check with the reason printed in
the log (UNCONSTRAINED_REASON).

2 Changes
=========

The fabric pins are interleaved, so that bit k of the flit's low half
stands beside bit k of its high half. Every payload bit reaches both
halves, as a first or a second cell, and with the halves at opposite ends
of the north edge each bank output ran to both ends of the band. This was
not measured on its own, since the view's fault hid it.

Two regions were tried and taken out again. One held the grant loop's
registers (u_grant, u_desc_queue and u_fifo_ctrl) within 32 um of the
descriptor queue. The loop then missed by 287.3 ps against 116.4 ps
without it, and the overflow rose to 497 tracks. The other held each
ingress unit's link and skid registers in the band beside its partition.
The worst slack went from -230.1 to -215.3 ps, but the failing endpoints
rose from 490 to 816 and the payload read went from +27.1 to -52.9 ps.
That pair of runs also differs by a resynthesis of the top (35 cells).

The shared SDC check changed while these runs were made. Before it,
read_sdc stood inside a procedure, where OpenROAD drops the port delays,
so the runs of top_place_01 and the first ones here timed no port paths.

Placement leaves x1 cells on long wires, so one round of setup repair now
follows detailed placement, and the stage reports timing both before and
after it. A trial on an earlier placement took 5 s and turned -230.1 ps
into +51.9 ps.

The first drop estimate of the grid (M8 of 1.6 um every 20 um, M5 over the
macros every 4.32 um, VSS bumps from (40, 40) um) gave 3.43% on VDD, at the
middle of the upper bank row, and 4.47% on VSS, at the rx clock muxes in
the west edge channel, which had no VSS bump within 36 um. M8 became 0.8 um
every 10 um, which blocks the same share of M6 over the banks with twice
the connections, and the macro straps went back to 2.16 um. The VSS bumps
now start at the die corner, and M9 starts with a VSS strap at x = 1.2 um
to meet them. The figures of those steps are given below.

=============================== ========= ========= ========== ========= ===========
Grid                            VDD %     VSS %     Setup ps   Overflow  Placed
                                                    (repaired) tracks    setup ps
=============================== ========= ========= ========== ========= ===========
M8 1.6/20, bumps from (40, 40)  3.43      4.47      +36.5      0         -101.7
M8 0.8/10, macro M5 2.16        2.14      4.24      +30.6      271       -56.9
and VSS bumps from (0, 0)       2.00      3.13      +31.7      153       -64.8
=============================== ========= ========= ========== ========= ===========

3 Present placement
===================

The netlist has 37,549 cells and 10,688 registers (10,686 swapped to SDFH,
334 tie cells). The die is 360.72 x 277.56 um, with the core equal to the
die. P0 and P1 stand at x = 5.40 um, P2 and P3 mirrored at x = 291.33 um,
the lower ones at y = 6.48 um and the upper ones at y = 140.94 um. The
channels are 5.40 um at the west and east edges, 6.48 um at the south edge
and between the partitions of each stack, and 8.64 um at the north edge.

The macros stand as follows, each pair mirrored (MY) west of its column
and unmirrored (R0) east of it.

==================== ============================= ================= ============
Macros               x of the pairs (um)           y (um)            Column (um)
==================== ============================= ================= ============
pairs 0 to 3         89.856, 135.216, 180.576,     114.48            10.93
                     225.936
pairs 7 to 4         the same, west to east        19.44             10.93
header pairs 0, 1    82.512, 194.832               209.52            16.00
descriptor queue     180.144 (R0)                  222.48
==================== ============================= ================= ============

The egress band runs from y = 257.04 um to the north edge, and holds 733
egress registers. Cells (62,483, 7,690 um2) fill 20.0% of the free core,
and cells, macros and partitions 69.3% of the core. Each partition keeps
33.8 to 34.4% of its M6 tracks free, and the target check passes every
item. The grid feeds 133 bumps (63 VDD, 70 VSS) at 858 points on M9, listed
in the grid stage's bumps.toml.

The placed timing at SS is given below, with the partitions timed by the
view without its clock-tree-path arcs.

===================== ========== ========== ========= =========== ==========
Stage                 Setup ps   TNS ps     Failing   Payload ps  Grant ps
===================== ========== ========== ========= =========== ==========
placed                -64.8      -788.0     37        +88.9       +26.6
after setup repair    +31.7      0.0        0         +61.4       +44.6
global route          -403.3     -53698.2   839       -149.8      -146.4
===================== ========== ========== ========= =========== ==========

Hold is +57.4 ps on core_clk and +23.4 ps on the rx clocks, with ideal
clocks. After setup repair the worst path runs from
u_fifo_ctrl.fifo_tail[60] to u_fifo_ctrl.level[69] (+31.7 ps). The worst
payload read runs from u_payload.g_pair[3].u_low rd_out[85] to
u_egress.fab_tx_data[85] through 5 cells (775.9 ps, of which 239.8 ps is
the macro with its 10% derate). The worst grant loop path runs from
u_grant.head_plus1[34] to u_grant.fifo_head[31] through 12 cells
(775.4 ps). Before repair the worst path was the header write from
g_ingress[1].u_ingress.request_state[1] to u_header_store.write_data[300]
(-64.8 ps), which crosses from the lower west partition to the header
store under the north edge.

Global routing left 153 tracks of overflow on 153 gcell edges. 19% of the
die is above what detailed routing can fill, up to 144% at (197.2, 115.1)
um, at the foot of the column of pairs 2 and 5. On the global route's wires
the payload read misses by 149.8 ps and the grant loop by 146.4 ps (from
u_egress.credit_free[8] to u_grant.grant_side[3]). That estimate runs long
wires on the layers the router gave them, and is the figure to watch at
the clock tree stage.

The drop estimate (typical corner, 0.7 V, the specification's macro powers,
each partition at its own placed estimate of 52.1 mW, 0.368 W in all) gives
14.0 mV (2.00%) on VDD and 21.9 mV (3.13%) on VSS, against the top's share
of 2.5%. The VSS figure is at the partitions, whose whole current the
estimate takes at one point each. Outside them VSS stays under 12.5 mV
(1.8%). Each partition has two VDD bump columns over it and one VSS column,
so its VSS share depends on where the chip's bump array falls on the block.

The stage took 55 s on 6 threads and 1.09 GB, the floorplan and grid about
5 s, the drop estimate about 30 s.

4 Not checked
=============

No clock tree was built, so hold was not judged. The grid's via arrays
above M5 were not checked against the kit's rules. The timing rests on a
changed copy of the partition's view and on typical-only SRAM models, and
the drop on an estimate of the power, so all of these figures are
estimates. The VSS drop is over the top's share and stays open.
