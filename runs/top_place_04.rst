..
   ==========================================================================
   top_place_04.rst
   Top setup on global-route wires, and the present placement
   ==========================================================================

=================================================
top_place_04: setup on the global route's wires
=================================================

1 Setup
=======

These runs used the floorplan of top_place_03 and the partition's routed
views (65.34 x 130.68 um), which made the die 362.88 x 282.96 um. The
channels stay at 5.40 um on the west and east edges, 6.48 um at the south
edge and between the partitions of a stack, and 8.64 um at the north edge.
Setup is given over all endpoints and, as "core", without the paths that
start or end at a scan port (section 4).

2 Repair on the route's wires
=============================

In top_place_02 setup read +31.7 ps on placement parasitics and -403.3 ps
on the route's wires, mostly from x1 cells on long nets that the route then
detoured. The global route stage now repairs on the route's own wires in
two rounds, each followed by legalization and an incremental route of the
nets that moved. The first round repairs slew and load, the second setup.
In the trial of section 4, one round, whose routes were updated only after
both repairs, left an OA331x1 on a write net of 43 fF, and a bank pin saw
its data 179.2 ps late. Two rounds on the same placement ended at -33.3 ps
with one failing endpoint.

3 Partition view
================

The routed view still carries clock-tree-path arcs (184 to 239 ps on
core_clk). A run with them kept, on the same floorplan, added 51.9% to the
cell area in timing-driven placement, against 10.2% with them removed, and
left 132 failing endpoints on the route's wires at -110.3 ps. The flow
therefore keeps removing them in its own copy of the view until the top has
a clock tree.

4 Scan ports
============

Every endpoint that fails at the end is a scan port. The partition's
scan_out arc alone is 437 ps against the 417.5 ps that the functional SDC
leaves after its 444.5 ps output delay, so the top cannot meet it whatever
its wire. Such a path also makes the repair take the clock as out of reach,
and it then stops early:

.. code-block:: text

   [INFO RSZ-9960] The target was taken to be out of reach: at the pace of the
   first steps over 10 % of the period would stay missed. Fewer steps were taken

A trial with a copy of the SDC, kept in the build folder, whose scan_out
output delays were 10% of the period in place of 50%, met setup at
placement with no failing endpoint (+30.6 ps). The committed SDC is
unchanged, and these ports stay as failures for the constraints to settle.
The stage also still needs UNCONSTRAINED_REASON, since check_setup lists
the 64 scan_out ports and the eight partition reset pins as unconstrained.

5 Logic changes
===============

Two paths were changed in the top's RTL, each without a change of
behaviour at any port or in any cycle count.

======================= ====================================== ====================================
Path                    Cause                                  Change
======================= ====================================== ====================================
credit_free to the      the credit compare led the grant loop  credit_ok is a register, loaded
grant registers         (-146.4 ps in top_place_02, 12 cells)  from the next credit count
u_port2/cfg_rvalid to   the register bus return crossed the    read data is registered from each
u_config.read_value     die behind the partition's output arc  bus in the second wait cycle and
                        (-70.1 ps placed, 17 to 22 cells)      selected in the third
======================= ====================================== ====================================

A third change, which merged the two pairs of each column (one above the
other) first in the read select, was tried and taken out again. While the
RTL stood at 14 banks for a few minutes, a run with it ended at +40.2 ps
on the route's wires with 7.5% of the die above 100%, but at 16 banks it
ended at -169.8 ps with 180 failing endpoints, 14.0% above 100% and two
gcell edges short, against +21.4 ps and 12.4% without it.

The testbench was run on the final RTL in both simulators that ``make
sim`` runs, and all twelve runs of each ended BENCH PASS (egress 552.7
Gb/s in the workload). Builds made while the bench was being changed by
other work failed up to two runs each (the reset value of THRESHOLD_0,
then a credit check), and those runs passed once the bench had settled,
with the same RTL. The equivalence check of the top's netlist
against its RTL ended inconclusive (exit 2, 51,092 points not decided),
with the ingress request registers behind their clock gate named as
unpaired. It was not run on the RTL before these changes.

6 Results
=========

The netlist has 38,184 cells and 11,350 registers, and the placement 8,036
um2 of cells (+9.9% in timing-driven placement), 20.4% of the free core.
The present placement and its global route are compared with those of
top_place_02 below.

================================== =============== ===============
Item                               top_place_02    present
================================== =============== ===============
first routes over, tracks          147,651         52,008
overflow, tracks                   153             0
die above 100%, tightest           19.0%, 144%     12.4%, 134%
setup placed, all / core (ps)      +31.7 / n.k.    -178.7 / +7.0
setup on routes, all / core (ps)   -403.3 / n.k.   -135.4 / +21.4
failing on routes, all / core      839 / n.k.      51 / 0
payload read on routes (ps)        -149.8          +29.1
payload write on routes (ps)       not reported    +46.4
grant loop on routes (ps)          -146.4          +50.1
cell area after the stage (um2)    7,690.0         8,082.9
================================== =============== ===============

n.k. means not kept. The placed figures of top_place_02 timed no scan
port, since its view had no scan_out arcs. On the route's wires the worst
path of each risk is:

.. code-block:: text

   payload_read    29.1  798.4  5  u_payload.g_pair[7].u_high.u_macro/rd_out[93] u_egress.fab_tx_data[477]
   payload_write   46.4  765.5  6  u_write_sched.place_data[970]   u_payload.g_pair[7].u_high.u_macro/wd_in[74]
   grant_loop      50.1  789.6 16  u_grant.slot[24]                u_grant.head_plus1[32]

The stage took 30 s for placement and 27 s for the global route and its
repair, on four threads. The target check passes every item.

7 Not checked
=============

No clock tree was built, so hold was not judged. It reads -116 ps with
ideal clocks, from scan_in ports into the partitions' hold arcs.

The macros' early clock of 80 ps was not part of these figures. In a trial
that set it as an ideal latency on the 22 macro clock pins through
placement and the route stage, the core ended at -67.2 ps on the route's
wires with 10 failing endpoints, the worst a write from
u_payload.bank_source into a bank, and the payload read at -13.4 ps.
A copy of each pair's source select for its high half, to split that
select's fanout, moved the worst to -52.9 ps but raised the failing
endpoints to 26, and was taken out again. The write data registers serve
every pair from one place, so they cannot stand beside the macro pins as
the specification's clocking section expects, and the write paths need
that margin back before the tree. The
figures rest on typical-only SRAM models and on a copy of the partition's
view, so they are estimates. A fresh global route of a saved placement
read the worst core path 74 ps worse than the stage's own route did, so
figures on the route's wires hold to about that.
