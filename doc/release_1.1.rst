..
   ==========================================================================
   release_1.1.rst
   Release note of Guingamp-IGB 1.1
   ==========================================================================

==========================
Guingamp-IGB release 1.1
==========================

1 What is released
==================

Release 1.1 is commit e8c3ab0. It recovers power and standard-cell area at
both levels against release 1.0 (commit 1a5f860, *Guingamp-IGB release
1.0*) and keeps the targets of that release, with one exception at a
release, the top's mutant draw by the locked testbench alone (section 6).
A fresh clone of e8c3ab0 builds both levels from RTL to GDS with ``make
signoff``, which also judges both with the sign-off command and runs the
project's own checks (run clean_signoff_04); ``make handoff`` then gathers
and checks the hand-off set of each level (run release_02). The layouts
are those of runs port_route_05 and top_route_16: the DEF files built from
the clone were byte-equal to them. Release 1.0 stays buildable from its
own commit.

2 Verdicts
==========

=================================== ======================== ========================
Run                                 igb_port                 igb_top
=================================== ======================== ========================
``make signoff``, fresh clone       SIGNOFF PASS, 29 passed  SIGNOFF PASS, 30 passed
(run clean_signoff_04)
``signoff run --release`` on the    SIGNOFF PASS, 29 passed  SIGNOFF FAIL, 29 passed,
same checkout (run release_02)                               failed: mutants
=================================== ======================== ========================

The project's own checks in ``make signoff`` passed, 11 of 11, the power
breakdown among them.

In the three passing runs the checks frozen, antenna (ASAP7 has no
antenna rules), rebuilt and faults were not applicable, since the
configurations freeze nothing and list no rebuilt view and no fault; at
the partition the levels check too, since it holds no hardened block. The
goals of release 1.1 were met in every run: igb_port 33.92 mW (at most
40.0) and 4,192.9 um2 (at most 4,250), igb_top 345.28 mW (at most 405.0)
and 9,336.8 um2 (at most 9,500).

The top's release run failed on its mutant check alone: at a release the
extra bench does not count, and the locked testbench alone catches 25 of
the 30 mutants drawn over all modules (83.3%, bar 85%). Every other check
of that run passed with the figures of ``make signoff`` (section 6).

3 What changed
==============

Each change is named with the figure of the power breakdown (``make
power-breakdown``, runs power_01 and power_02) or of the layout that
justified it.

1. A clock gate on every SRAM clock pin, opened by the macro's own enable
   (54 gates; *Guingamp-IGB specification*, section 5.5). The views charge
   each clock edge whatever the enables do, and the enables were high
   51.9% (partition read), 74.8% (partition write), 38.7% (payload banks)
   and about 4% (header store, descriptor queue) of the time. SRAM Liberty
   power fell from 21.10 to 13.15 mW in the partition and from 71.37 to
   24.32 mW at the top.
2. Register clock gates in place of hold muxes on the wide data registers
   that load on idle cycles: pair_write_data, the header store's write
   stages and the descriptor queue's head descriptors at the top, data1 of
   the CRC and the header CRCs of the link in the partition. Flops behind a
   gate rose from 4,784 to 5,192 of 6,977 in the partition and from 5,820
   to 9,356 of 12,342 at the top; the flops' power fell from 4.68 to 4.23
   mW and from 14.37 to 9.03 mW.
3. The macro clock branches tuned in steps finer than their 20 ps
   tolerance: the SRAM gates sized beside their pins, and the branch's
   delay buffers, then the threshold flavour of its driver and gates, set
   at the tree stage and on the extracted wires. The top's macro group went
   from -61.4 to -82.0 ps at SS (target -80).
4. The top's sizing after the tree at a sixth of the repairs' area price,
   with 15 ps of setup in hand, and the partition's repairs at a low area
   price: the top's cell area fell by 991.7 um2 (624.8 of it in repair
   buffers, 281.8 in synthesized cells), the partition's by 57.0 um2.
5. Routed limit repair at the top: drivers over their slew limit sized up,
   detoured nets routed within a bound of their span, a halfway buffer
   where the driver is at its largest: 81 pins over their limit in the
   flow's extraction fell to 0, and the 339 ps pin of release 1.0 is gone.
6. The top's power sources written once each under their bump and checked
   on the grid's DEF (*Guingamp-IGB integration notes*, section 8.1), and
   runs/signoff.csv recorded from one whole run of each level.

The interface (*Guingamp-IGB interface*) is unchanged: the lockstep
comparison against release 1.0 (``make gating-compare``) finds every port,
every SRAM access and every SRAM word equal on three seeds (*Project
checks*, section 7). The review of the change is *Guingamp-IGB design
review*, section 3 (P1 to P8).

4 Before and after
==================

Power is the sign-off's power check at TT in the functional mode on the
workload, sorted by class by scripts/power_breakdown.py (release 1.0: runs
power_01 on clean_signoff_03's layouts; release 1.1: power_02 on the
whole runs of the same layouts as clean_signoff_04). Other figures are
the sign-off's, or the own checks' where named, from runs clean_signoff_03
and clean_signoff_04.

4.1 Power, igb_port (mW)
------------------------

===================== ======== ========
Class                 1.0      1.1
===================== ======== ========
SRAM macros, Liberty  21.10    13.15
SRAM macros, fixed    12.00    12.00
clock tree            1.87     1.63
clock gates           0.05     0.14
flops behind a gate   1.36     1.43
flops on a free clock 3.32     2.80
hold buffers          0.18     0.17
repair buffers        0.47     0.50
repair logic          0.02     0.01
port buffers          0.19     0.20
logic                 1.92     1.88
total (goal 40.0)     42.48    33.92
===================== ======== ========

4.2 Power, igb_top (mW)
-----------------------

===================== ======== ========
Class                 1.0      1.1
===================== ======== ========
partitions (4 times)  169.93   135.70
SRAM macros, Liberty  71.37    24.32
SRAM macros, fixed    155.00   155.00
clock tree            5.88     4.00
clock gates           0.06     0.23
flops behind a gate   2.75     3.65
flops on a free clock 11.62    5.38
hold buffers          0.84     0.63
repair buffers        12.24    10.29
port buffers          1.09     0.94
logic                 5.62     5.13
total (goal 405.0)    436.40   345.28
===================== ======== ========

4.3 Area, timing and the rest
-----------------------------

=========================================== ======================= =======================
Figure                                      1.0                     1.1
=========================================== ======================= =======================
igb_port cell area (goal 4,250 um2)         4,249.9 um2             4,192.9 um2
igb_top cell area (goal 9,500 um2)          10,328.5 um2            9,336.8 um2
Placed cells: igb_port, igb_top, in all     23,144; 61,634;         22,612; 60,012;
                                            154,210                 150,460
igb_top repair buffers (cell breakdown)     1,801.0 um2             1,176.2 um2
Setup at SS: igb_port, igb_top              +23.5 ps, +26.7 ps      +13.0 ps, +32.2 ps
Setup of igb_top at TT, FF                  +198.2 ps, +254.6 ps    +157.1 ps, +194.3 ps
Hold at FF: igb_port func, shift            +4.7 ps, +7.3 ps        +9.7 ps, +10.5 ps
Hold at FF: igb_top, both modes             +4.4 ps                 +4.8 ps
Worst slew: igb_port, igb_top (limit 320)   200.7 ps, 301 ps        269.6 ps, 315.6 ps
Flat timing, func: setup SS, FF             +18.4 ps, +230.6 ps     +20.5 ps, +178.4 ps
Flat timing, func: hold SS, FF              +18.0 ps, +5.1 ps       +20.4 ps, +5.8 ps
Flat timing, shift: setup SS, FF            +378.4 ps, +688.6 ps    +473.8 ps, +735.6 ps
Flat timing, shift: hold SS, FF             +18.0 ps, +5.1 ps       +20.4 ps, +5.8 ps
Partition FIFO macros, SS, FF (-80, -45)    -74.5 ps, -44.8 ps      -75.2 ps, -38.4 ps
Top macros, SS, FF (-80, -45)               -61.4 ps, -33.3 ps      -82.0 ps, -41.6 ps
core_clk insertion, hierarchy, SS, FF (595) 436.3 ps, 268.8 ps      449.5 ps, 273.8 ps
Skew through the hierarchy, SS, FF (100)    42.2 ps, 36.5 ps        43.0 ps, 32.8 ps
Skew in the partition, SS, FF (80)          13.0 ps, 14.0 ps        12.6 ps, 12.3 ps
Hold buffers: igb_port (8%), igb_top (10%)  5.13%, 5.88%            5.13%, 6.23%
IR drop igb_port VDD, VSS (0.5%)            0.403%, 0.442%          0.306%, 0.336%
IR drop igb_top VDD, VSS (2.5%)             1.49%, 2.17%            1.39%, 1.50%
Throughput, workload run (540 Gb/s)         552.7 Gb/s              552.7 Gb/s
Coverage igb_top, lines and branches        99.6%, 99.2%            99.6%, 99.2%
Mutants igb_port, all and control           90.0%, 85.0%            93.3%, 85.0%
Mutants igb_top, ordinary runs              86.7%, 85.0%            86.7%, 85.0%
Mutants igb_top, locked bench alone         86.7%, 85.0%            83.3%, 85.0%
=========================================== ======================= =======================

The skew schedule and the hold-buffer shares are those of the generated
tables (*Guingamp-IGB skew schedule*, *Guingamp-IGB hold buffer area*),
which ``make signoff`` wrote again on the clone, equal to the committed
ones. Release 1.0 had no extra bench, so its mutant figures are the locked
bench's alone.

5 Hand-off
==========

``make handoff`` ran on the same checkout and wrote the GDS, LEF, Liberty
models at SS, TT and FF, SPEF, netlist and the SDC of both modes of each
level, with the source SDC beside each, and its checks passed
(*Integration notes*, section 12; run release_02): the partition's models
against flat timing at 2,644 pins (within 3.2 ps, margin 12 ps), the
partition's abstract against its GDS (711 pins), and each level's hand-off
SDC against its source (0.000 ps at every endpoint). The top's abstract
against its GDS was run by hand on the same set and passed (1,838 pins).

6 Known limits and open items
=============================

The top's mutant draw at a release is open with a reason that starts
'tool:'. Its one extra survivor (mutant 13) ties the test pin of one rx
FIFO write gate high; the gate's enable is its macro's write enable, so
the mutant changes power alone. ``make survivor-proof`` proves that it
changes no output of the rx FIFO under any inputs, so no bench that sees
only the ports can catch it. The sign-off replaces such a mutant when its
own proof shows the same, but that proof gave no answer within its CPU
limit of 20 s on the whole top, and its analysis of the kinds that it sets
aside gave a counter-example at once; patience does not reach either limit
(run mutants_01, *Project checks*, section 8). The extra bench catches it,
and counts in every run but a release (86.7%). The row is listed in the
README and not in signoff/pending, since the ordinary runs pass the item
and the sign-off fails a pending row under which nothing fails.

The other known limits are those of the *Integration notes*, section 13,
and the open items of the README: the cell total of about 150,500 against
about 116,000, thin margins (hold +4.8 ps at FF at the top, the partition's
setup +13.0 ps at SS, the top's worst slew 315.6 ps against 320), the
typical-only SRAM views, the sign-off's power estimate, which adds the
requirements' assumed SRAM powers to the SRAMs' own Liberty power, the drc
sample of windows, and the top's constraint audit, which needs patience 5.

7 Later commits
===============

Commits after e8c3ab0 add the survivor proof (tests/survivor_proof and its
commands in tools/, ``make survivor-proof``, which ``make signoff`` and
``make ci`` run from commit b9fd816 on), records (runs/), this note, the
README's figures and the integration notes on this hand-off. None of them
changes the RTL, the constraints, the layout flow or the sign-off
configurations, so the release's layouts and sign-off verdicts stand for
them too.
