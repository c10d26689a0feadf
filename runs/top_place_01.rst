..
   ==========================================================================
   top_place_01.rst
   First top floorplans on a provisional partition abstract
   ==========================================================================

=============================================
top_place_01: first floorplans of the top
=============================================

1 Setup
=======

These three runs placed the first synthesized top netlist (36,377 cells,
10,353 registers, 21 SRAM macros and four partitions) before the partition
had views of its own. The partition stood as a provisional abstract of
64.8 x 129.6 um, made in the build folder from the planned outline, with
the MAC pins on the west edge and the link pins on the east edge on M4,
test and reset pins on the south edge on M5, and M6 supply straps with a
free band of a third of the tracks in every 5.4 um. Its timing model had
fixed arcs only. The figures of these runs therefore rest on that model and
are estimates. Each run went through floorplan, grid, timing-driven global
placement, repair_design, detailed placement and a global route for the
overflow, with ideal clocks at the slow corner.

2 Runs
======

The first floorplan followed the plan closely. It had a die of 346.68 x
280.80 um, bank pair columns and header store columns of 10.8 um, M5
straps over the macros every 2.16 um, M8 every 10 um, a 13.5 um egress
band and 4.32 um between the macro rows. Global routing left 13,313
tracks of overflow on 12,768 gcell edges, with 23% of the die above what
detailed routing can fill and 190% at (157.3, 223.4) um. The nets in that
spot were the header store's pins (about 6,500 of the hot gcell counts)
and the descriptor queue's, so the header column, 10.4 um wide with 522
pins on each side of it, could not let its nets out. The payload read
missed by 126.5 ps, through a select tree with long wires to egress
registers that the pin spread had pulled out to the ends of the band.

The second run widened the header column to 16.2 um, halved the M5 straps
over the macros (4.32 um), raised the egress band to 21.6 um and the row
gap to 6.48 um, and held the egress and grant registers in the band by an
inclusive region. The overflow fell to 4,090 tracks and the payload read
to -40.0 ps, but the grant loop went from -39.2 to -135.0 ps: in the band
its registers spread over 195 um, away from the descriptor heads and the
FIFO pointers that it reads. The hot spot moved to the bank pair columns
at (164.2, 179.0) um. Each pair's write mux takes 4 x 256 bits, which
cross the bank rows on M6 alone, and every M8 strap over a bank dropped
to the M5 straps through M6 in via stacks 1.6 um tall.

The third run took the grant registers out of the region, put M8 on a 20
um pitch and widened the row gap to 10.8 um. The overflow fell to 35
tracks and the payload read met.

The figures of the three runs are given below.

============ ========== ========== ======== ============ ============= ===============
Run          Setup ps   TNS ps     Failing  Payload ps   Grant ps      Overflow tracks
============ ========== ========== ======== ============ ============= ===============
first        -678.8     -81258.5   1192     -126.5       -39.2         13,313
second       -163.6     -32477.2   745      -40.0        -135.0        4,090
third        -73.4      -1098.9    38       +38.5        -21.6         35
============ ========== ========== ======== ============ ============= ===============

The first run's worst slack came from scan inputs whose provisional model
timed chains 16N and 16N + 1 against core_clk, so the table's first row
overstates that run. Grant figures here count paths from grant registers
to grant registers. In the third run the worst path started at a
descriptor head (u_desc_queue.head_data[409]) and reached u_grant.slot[29]
through 12 cells, 864.5 ps against 791.1 ps required, so later runs count
every path into a grant register as part of the loop.

3 Not checked
=============

No clock tree was built, so hold (-243 ps with ideal clocks and the
provisional model) was not judged. The grid was not analysed for IR drop,
and its via arrays above M5 were not checked against the kit's rules.
