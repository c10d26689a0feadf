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
pair. The workload run was repeated with the RTL's default set to each
candidate, since the testbench cannot override a parameter.

============ ================================== ======================
Banks        workload, egress_gbps              Result
============ ================================== ======================
12           533.7 (Verilator and Poppy)        below the 540 goal
14           543.3 (Poppy)                      data error in Verilator
16           552.7 (Verilator and Poppy)        meets the goal
============ ================================== ======================

At 14 banks the Verilator run stopped with a body cell that differed from
the frame's own at 167 ns, while the four-state simulator passed. That
mismatch is open and is being traced.

4 Decision
==========

Twelve banks come nearest the cell total but miss the specification's
throughput goal of 540 Gb/s, which is a locked limit, so they were not
taken. Fourteen banks meet it by 3 Gb/s in one simulator and fail a data
check in the other. PAYLOAD_BANKS stays at 16, the planned count, with 37
SRAM macros in all and the placed total estimated at 127,100 cells. The
threshold reset values follow the bank count as 24P and 28P cells.
