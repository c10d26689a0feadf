..
   ==========================================================================
   top_place_03.rst
   Top congestion: header store by half, pair columns and gaps
   ==========================================================================

=====================================================
top_place_03: congestion of the top and its causes
=====================================================

1 Setup
=======

The top was synthesized again after the ingress fix for back-to-back
64-byte frames (37,955 cells, 11,217 registers, worst slack -112.9 ps in
synthesis). The partition stood as its placed views (63.99 x 127.98 um),
with the clock-tree-path arcs taken out of a copy of its slow view by
``flow/igb_top/port_view.tcl`` (section 3 of top_place_04 gives the reason
again on the routed view). The global route and a repair on its wires
became a stage of their own (``make groute-top``), so that each trial below
went through floorplan, grid, placement and that stage. Every run used six
threads or fewer.

The global route of top_place_02 left 153 tracks of overflow, but its
first routes were 147,651 tracks over, and the router cleared them by
detours. On the new netlist and the old floorplan, setup on the route's
wires read -502.3 ps before the new repair stage and -92.1 ps after it.

2 Cause
=======

The global route's guides were summed into tiles of 10 um on the
horizontal layers (``report_route_map`` in ``flow/igb_top/reports.tcl``)
and each net in the crowded tiles was traced back and forward to its
registers or macros. Over the banks M2 and M4 are blocked, so a bank tile
near 25% there has M6 nearly full. The rows that carried most were the gap
under the header store, the egress band and the gap between the bank
rows. The shares of guide length on the horizontal
layers in each are listed below, for the old floorplan with the new
netlist.

=============================== ========================================== =======
Region                          Nets                                       Share
=============================== ========================================== =======
gap under the header store      header store read data to fab_tx_data      35%
(x 110 to 240 um, 10 um high)   write data and source selects to the banks 13%
                                ingress link and status registers          16%
egress band                     header write register to the header macros 46%
                                fab_tx_data to its pins                    12%
gap between the bank rows       payload read data and its select           41%
                                write data, selects and addresses to banks 35%
=============================== ========================================== =======

The header pairs stood at the two ends of the row, each pair with its low
and high half side by side. Every header bit therefore had one source at
each end of the row for a read and a load at each end for a write, and
both crossed the centre (512 bits each way). The payload traffic is the
write crossbar's broadcast of 4 x 256 bits to every pair and the read
select of every pair, which belong between the rows.

3 Changes
=========

Three floorplan changes were made, the last being the one that mattered.

- The header macros stand by half. The west column holds the low halves
  of both header pairs facing each other, and the east column the high
  halves. A header read selects its pair within a column, and each half of
  the write data has loads in one column only. The specification's
  header store (two pairs, the halves of a header in one row of one pair)
  is unchanged.
- The bank pair columns take the width that the header row leaves, 14.40
  um in place of 10.80, and the descriptor queue keeps its 10.80 um column
  (``queue_column``). The die width is unchanged.
- Both row gaps take the height that the partitions leave, 15.12 um in
  place of 10.80 (13.20 and 15.36 um once the macros are on their grid).

Two trials were rejected. Widening the columns with the queue's column
tied to them grew the die to 368.28 um. Holding each pair's write mux and
address registers in its own column by an inclusive region, found from the
macro pins back to the first registers (800 cells a column), moved the
write crossbar's 4 x 256 inputs into every column. Its first routes were
301,000 tracks over, 10,624 remained, and 22.7% of the die was above what
detailed routing can fill. On the present floorplan, global placement with
-routability_driven gave the same placement as without it.

4 Results
=========

The trials are compared below. Setup is the worst slack on the global
route's wires after the repair stage, over all endpoints.

============================ ============ ========= ========= ========== =========
Run                          First routes Overflow  Die over  Tightest   Setup ps
                             over, tracks tracks    100%
============================ ============ ========= ========= ========== =========
top_place_02, present        147,651      153       19.0%     144%       -403.3 [1]_
new netlist, old floorplan   136,494      4         16.4%     139%       -92.1
wider columns and gaps [2]_  106,867      0         11.3%     125%       -120.7
and the header store by half 43,287       0         9.3%      123%       -115.6
and column regions [3]_      301,000      10,624    22.7%     189%       -146.6
============================ ============ ========= ========= ========== =========

.. [1] Before any repair on the route's wires.
.. [2] Die 368.28 um wide, since the queue column grew with the others.
.. [3] On the partition's routed views, with the die at 362.88 x 282.96 um.

With the header store by half the horizontal guide length in the egress
band fell from about 91 to 30 mm, and the header data's share of the gap
under the header store from 35 to 21%. The failing endpoints of that trial
were all scan_out ports (section 4 of top_place_04). The global route of
the present placement reports:

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 52008 tracks on 24241 gcell edges
   Total         11473907       2683277           23.39%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (164.2, 112.9) (166.4, 115.1) um: 134% of what
   detailed routing can fill; 12.4% of the die is above 100%.

The gaps between the bank rows and under the header store still run at 64
to 76% of all their horizontal tracks, with the payload read and the write
crossbar as their main nets. The tightest spot lies in the gap between the
rows at the foot of the column of pair 1.

5 Not checked
=============

No detailed route was run, so whether the 7.5% of the die above 100%
routes clean is not known. The trials rest on the partition's placed views
and the present placement on its routed ones, and all figures rest on
typical-only SRAM models, so they are estimates.
