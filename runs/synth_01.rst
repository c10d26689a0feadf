..
   ==========================================================================
   synth_01.rst
   First synthesis of both levels and the bank count
   ==========================================================================

==============================================
synth_01: first synthesis and PAYLOAD_BANKS
==============================================

1 Cell counts
=============

Both levels were synthesized at the slow corner (SS, 0.63 V, 100 C) with RVT
and LVT cells by ``make synth-port`` and ``make synth-top``, the top with
``igb_port`` as a black box. The counts below include buffers and ties.

=========== ===================== ============ ============ ===============
Level       Netlist               Cells        Registers    Cell area um2
=========== ===================== ============ ============ ===============
igb_port    first of the RTL      19,025       6,499        3,477
igb_port    present               17,528       6,901        3,241
igb_top     first, 16 banks       36,402       10,353       5,545
igb_top     present, 16 banks     37,929       11,218       5,873
=========== ===================== ============ ============ ===============

The top was also synthesized at each allowed bank count. A bank pair adds
about 1,240 cells, 620 a bank.

============ ========= ========= ========= ========= =========
Banks        12        14        16        18        20
============ ========= ========= ========= ========= =========
Top cells    35,970    36,993    37,955    39,145    40,929
============ ========= ========= ========= ========= =========

2 Placed total
==============

Placement added 11.4% to the partition (19,531 placed cells from 17,528,
run port_place_06) and about 29% to the top (first top placement, run
top_place_01). With four partitions the placed total is estimated below.

============ ========= ========= ========= ========= =========
Banks        12        14        16        18        20
============ ========= ========= ========= ========= =========
Placed total 124.5k    125.8k    127.1k    128.6k    130.9k
============ ========= ========= ========= ========= =========

Every count lies above the specification's 116,000 cells, 12 banks by 7%
and 16 banks by 10%. The top's fixed part is about 13,000 cells above its
plan of 20,000, mainly in the payload crossbar and the four ingress units.

3 Throughput at each count
==========================

The bank count also sets how often egress reads and body writes meet on a
pair. The twelve runs were repeated with the RTL's default set to each
count, since the testbench cannot override a parameter. The config and
errors runs read the threshold reset values, which follow the bank count,
so at counts other than 16 they fail that check by design.

============ ====================== =========================================
Banks        workload, egress_gbps  Other runs
============ ====================== =========================================
12           533.7                  below the 540 goal
14           543.3                  pass
16           552.7                  pass
18           552.2                  pass
20           556.6                  pass
============ ====================== =========================================

Verilator and the four-state simulator gave the same figures. A first
14-bank run in Verilator had stopped on a wrong body cell. It was traced to
a draft of the payload pair select, edited in the working tree during the
run, that skipped the middle pair when the pair count is odd. The present
RTL passes at every count, and assertions on the pair select were added so
that such a fault stops inside the payload. With the core period shortened
to 0.8856 ns, the 14-bank workload run counted one MAC error on port 3,
which was not traced and is open.

4 Decision
==========

Twelve banks come nearest the cell total but miss the specification's
throughput goal of 540 Gb/s, a locked limit. Fourteen banks meet it by
3.3 Gb/s (0.6%) and would place about 1,300 cells fewer than sixteen.
PAYLOAD_BANKS stays at 16, the planned count with 37 SRAM macros, for a
margin of 12.7 Gb/s on the goal, at about 1% more cells (127,100 placed
cells estimated against 125,800). This departs from taking the count
nearest the total, and is listed as open in the README. The threshold
reset values follow the bank count as 24P and 28P cells.
