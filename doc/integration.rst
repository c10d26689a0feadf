..
   ==========================================================================
   integration.rst
   Views, pins, clocks, resets and power for chip integration
   ==========================================================================

==================
Integration notes
==================

1 Block
=======

Guingamp-IGB is delivered as one hard block, igb_top, which the switch
ASIC places sixteen times. It contains four instances of the port
partition igb_port, which is hardened once and placed with mirroring. Both
levels are timed at SS (0.63 V, 100 C) for setup and at SS and FF (0.77 V,
0 C) for hold, in ASAP7, and their views are also written at TT (0.7 V,
25 C). The ports, formats, registers and reset behaviour are stated in
*Guingamp-IGB interface*, and the function, floorplan and clocking in
*Guingamp-IGB specification*.

Release 1.0 is built from the partition layout of run port_route_04 and
the top layout of run top_route_15, each judged whole by the sign-off
command (runs port_signoff_02 and top_signoff_02). Release 1.1 is built
from the partition layout of run port_route_05 and the top layout of run
top_route_16: ``make signoff`` on a fresh clone of its commit rebuilt both
byte for byte and judged them whole (run clean_signoff_04). The checks of
the hand-off views in section 12 were run on the hand-off set of release
1.1, which ``make handoff`` built on that clone (run release_02).
Release 1.2 is an ECO on release 1.1's routed databases (*Guingamp-IGB
release 1.2*): the partition of run port_eco_01 and the top of run
top_eco_01, judged by the configurations igb_port_eco and igb_top_eco. Its
ports, pin shapes, pin order, outlines, clock trees and scan chains are
those of release 1.1, and the partition's abstract is byte-equal to
release 1.1's. ``make eco-handoff`` gathers its hand-off set into
build/handoff_eco and runs the checks of section 12 on it.
Release 1.3 adds spare cells to release 1.2's routed databases
(*Guingamp-IGB release 1.3*; section 14): the partition of run
port_spare_01 and the top of run top_spare_01, judged by the
configurations igb_port_spares and igb_top_spares. Its ports, pins,
outlines, clock trees, scan chains and function are those of release 1.2,
and the partition's abstract is byte-equal to release 1.2's. ``make
spare-handoff`` gathers its hand-off set, with each level's list of
spares, into build/handoff_spares and runs the checks of section 12 on it.
Release 1.4 is an ECO on release 1.3's spare'd top (*Guingamp-IGB release
1.4*): the top of run top_fix_01, judged by igb_top_fix, with release
1.3's spare'd partition, judged again with release 1.4's bench by
igb_port_fix. The partition's views and GDS are release 1.3's. The top's
ports, pins, outline, clock tree, scan chains and spares are release
1.3's, and its netlist holds 80 cells more. ``make fix-handoff`` gathers
its hand-off set into build/handoff_fix and runs the checks of section 12
on it.
Release 1.5 lays out the top anew from its changed RTL (*Guingamp-IGB
release 1.5*): the top of run top_relayout_02, judged by
igb_top_relayout, with release 1.3's spare'd partition, judged again with
release 1.5's bench by igb_port_relayout. The partition's views and GDS
are release 1.3's. The top's ports, pins, outline and spare plan are
those of release 1.3, and its netlist, placement, clock tree, scan
chains and spares are new. ``make relayout-handoff`` gathers its hand-off
set into build/handoff_relayout and runs the checks of section 12 on it.
Figures of the final layouts are given by reference to the README's table
of targets and results, which follows the layout.

2 Hand-off set
==============

``make handoff`` builds the set below into ``build/handoff``, one folder a
level named after the level (NAME), from a checkout and the routed
layouts. It writes the views again whenever a layout changes, stops
unless the partition's views pass the checks of sections 12.1 and 12.2, and
then checks the SDC files that it has written (section 12.3). None of these
files is committed.

=========================== ==============================================
File                        Contents
=========================== ==============================================
NAME.gds                    layout, the top's with the partitions merged
NAME.lef                    abstract for placement and routing
NAME_slow.lib               Liberty timing model at SS
NAME_typical.lib            Liberty timing model at TT
NAME_fast.lib               Liberty timing model at FF
NAME_slow.spef, _typical,   parasitics on which the Liberty model of that
_fast                       corner was written
NAME.v                      routed netlist, without supply pins
NAME.func.sdc               constraints of the functional mode
NAME.shift.sdc              constraints of the scan shift mode
NAME.func.source.sdc,       the project's source constraints of each mode,
NAME.shift.source.sdc       for reference
=========================== ==============================================

Each Liberty model is written in a session with its own corner alone, so
that its clock-to-output and check arcs are those of that corner, and the
top's model of a corner is timed with the partition's model of the same
corner. The models are of the functional mode. They include the scheduled
early clock of each level's macros (*Guingamp-IGB specification*, section
5.4), and the clock-tree-path arcs on each clock pin give the insertion
delay inside the level. ASAP7 has one set of extraction rules, so the three
SPEF files of a level hold the same values.

The source constraints count every port budget from the mean clock arrival
at the level's registers through a helper that the sign-off command
provides. The SDC files of the hand-off need neither that helper nor the
project. Each is written by the timer after the source has been read on the
routed layout with all three corners loaded, so every number is fixed and
each port delay names as its reference pin the register nearest the mean
arrival at every corner. Clocks are propagated, the driving cell is named
without its library so that a session at any corner finds it, times are in
ps and loads in fF. ``make check-sdc`` (section 12.3), which ``make
handoff`` runs on the set that it has written, times each level on the
hand-off netlist and SPEF with the hand-off SDC and with its source, and
finds the same slack at every endpoint. On the earlier partition layout of
run port_route_02 the written SDC was also read in a session at each corner
alone: it gave setup +23.7 ps at SS and hold +10.4 ps at FF, against +24.3
ps and +10.5 ps from the source resolved at that corner alone, since a
source read at one corner picks the register nearest that corner's mean.
The reference pins are registers of this layout, so an SDC
must always be used with the netlist and SPEF of the same hand-off.

3 Clocks
========

The clocks and their insertion delay inside the block are listed below.
The insertion delays reached by this release are in the README's table.

=========== ========== ========== ========================================
Port        Frequency  Source     Insertion inside the block
=========== ========== ========== ========================================
core_clk    1.125 GHz  chip PLL   at most 595 ps to partition flops, top
                                  registers within 100 ps of them
rx_clk_N    781.25 MHz MAC N      at most 350 ps
scan_clk    100 MHz    tester     through the same trees, shift mode only
=========== ========== ========== ========================================

Each functional clock enters its tree through an igb_clock_mux that
scan_mode selects. The core clock's mux stands at the die centre, fed from
its pin in the south middle, and each rx clock's mux stands beside its
pin. scan_clk reaches each rx mux on a delay chain of its own, so that in
shift mode each partition's rx_clk pin comes level with its core_clk pin.

The rx clocks are asynchronous to core_clk and to each other, and every
crossing is inside the block. No timing path runs between the clocks at the
block's ports. The insertion delay is carried in the Liberty models, and
the chip's clock plan must account for it at the MAC and fabric
interfaces.

4 Resets
========

core_rst_n and rx_rst_n_0 to rx_rst_n_3 are active low and asynchronous at
the ports, and may be asserted and released in any order. Each reaches only
reset synchronizers, which assert at once and release after two edges of
their clock. The minimum lengths and the first transfer accepted after
release are listed below.

============ ================================== ========== =====================================
Reset        Clears                             Minimum    First MAC frame accepted
============ ================================== ========== =====================================
core_rst_n   the top, the egress link, the      41 ns      from the first SOP 8 rx_clk cycles
             core side of every partition and              or more after release
             the write side of its rx FIFO
rx_rst_n_N   MAC side N, and the frame that     41 ns      from the first SOP 4 rx_clk cycles
             partition N was reading                       or more after release
============ ================================== ========== =====================================

41 ns is 32 rx_clk and 46 core_clk cycles, about four times the longest
chain of events that a reset must complete (*Guingamp-IGB specification*,
section 6). Frames that arrive earlier are dropped whole. A core reset also
resets the egress link, as in section 7. Each reset input is bounded to one
core period (888.9 ps) from its pin to the synchronizers in the functional
mode and to 1 ns in the shift mode, with no hold check.

5 Port budgets
==============

Every input expects a BUFx4_ASAP7_75t_R as its driver and every output a
4 fF load. The budgets are listed below by interface. They are the
specification's (*Guingamp-IGB interface*, section 2.2), and both modes
carry 27 ps of setup and 8 ps of hold uncertainty.

================= ===================== ========== ======================== ===========================
Interface         Ports                 Clock      Outside the block        Counted from
================= ===================== ========== ======================== ===========================
MAC receive N     macN_*                rx_clk_N   input 576 ps, min 0      the clock edge at rx_clk_N
Fabric egress     fab_tx_*              core_clk   output 444 ps, min 0     mean arrival at registers
Credit return     fab_credit_valid      core_clk   input 400 ps, min 0      mean arrival at registers
Scan, func mode   scan_in, scan_out     its        10% of its period        as for that clock above
                                        chain's
Scan shift        every data port       scan_clk   3 ns in and out          mean arrival at registers
Resets            core_rst_n,           none       888.9 ps to the          the pin
                  rx_rst_n_N                       synchronizers, no hold
Mode              scan_mode             static     0 in func, 1 in shift    not timed
================= ===================== ========== ======================== ===========================

The top has no register on an rx clock, so the MAC budgets count from the
clock edge at the rx_clk_N pin. In the shift mode scan_en is held at
1 and in the functional mode at 0, by case analysis in both. The
partition's own budgets (*Guingamp-IGB specification*, section 10.2) lie
inside the block.

6 Pin map
=========

The top is 362.88 x 282.96 um (runs top_route_15 and top_route_16), north up. Its pins are
placed by edge as below, and the LEF gives every position exactly.

====== ====== ==================================================================
Edge   Layer  Pins
====== ====== ==================================================================
north  M7     fab_tx_data spread along the whole edge (x 2.4 to 360.4 um), with
              fab_tx_valid, fab_tx_kind, fab_tx_queue, fab_credit_valid and
              fab_tx_info grouped at the middle (x 159.9 to 203.0 um)
west   M4     mac0_* (y 156.6 to 251.5 um) with rx_clk_0 beside P0, and mac1_*
              (y 18.4 to 113.2 um) with rx_clk_1 beside P1
east   M4     mac2_* with rx_clk_2 beside P2, and mac3_* with rx_clk_3 beside
              P3, at the same heights as on the west edge
south  M5     core_rst_n, scan_mode, core_clk, scan_clk and scan_en at the middle
              (x 177.1 to 185.8 um), each rx_rst_n_N below the column of its
              partition, and scan_in and scan_out spread along the edge
top    M9     VDD and VSS on the straps under the bumps (section 8), with
              their M1, M2 and M8 shapes also in the LEF
====== ====== ==================================================================

Each MAC pin mirrors the partition pin that it feeds, on the same layer and
at the same height. Shapes on M1 to M3 and V0 to V4 along the north and
south edges (cell rails and the grid's via stacks) reach up to 17 nm past
the outline, and the LEF's obstructions, which reach 23 nm past it, cover
them.

7 Egress link
=============

The fabric's receiver must keep to the contract below, which the block
relies on for flow control.

* The receiver is reset with core_rst_n, so that both ends of the link
  restart with an empty pipe.
* Credits returned while core_rst_n is low are ignored, and the pool
  restarts full at CREDIT_POOL (32 after reset).
* The receiver takes every flit sent with fab_tx_valid. It can slow the
  link only by holding back credits.
* It returns one credit per cycle of fab_credit_valid, and never more
  credits than it was sent flits.
* After a write to CREDIT_POOL the receiver must have room for the new
  pool size.

The egress may send from the first core_clk cycle after the top's reset
synchronizer releases.

8 Power grid
============

VDD and VSS are brought in from the chip's bump array above the block. The
grid of each level is listed below, from the bumps down.

============ ================================================================
Level        Structure
============ ================================================================
bumps        each rail every 40 um both ways, VSS on the block's origin and
             VDD offset by (20, 20) um, 143 bumps on this die; each feeds the
             M9 straps of its net under its 16 um pad
M9           1.6 um straps on a 10 um pitch, running north and south, widened
             to 3.2 um over the payload banks
M8           0.8 um straps on a 10 um pitch, running east and west
M5 to M1     top straps of 0.12 um on a 5.4 um pitch down to the M1 and M2
             cell rails, and on a 2.16 um pitch to the SRAMs' M4 rails
partitions   M6 straps over the full width are the partition's supply pins,
             reached from M9 through stacked vias with M7 pads where M9
             crosses them, and carried down to the partition's M1 and M2
             rails by its own M5 straps
============ ================================================================

The static IR drop limit of 3% per rail, counted from the bumps, is shared
as 0.5% in each partition and 2.5% at the top, since the drops add. The
partition's drop is 0.336% on its worst rail (run port_route_05), and the top's
is in the README's table. Drop in the package and in the chip's bump distribution is
outside these shares. The analysis assumes 8 mW per payload bank, 6 mW per
header-store macro and 3 mW per register-file macro. The block's power is
the sign-off's estimate in the README, which is not final.

8.1 Bump feed points
--------------------

The drop analysis feeds each bump at points on the M9 straps of its net
whose centre lines cross its pad, at both ends and the middle of each strap
under the pad. The VSS bump of column c and row r is centred at (40c, 40r)
um and the VDD bump at (40c + 20, 40r + 20) um. The points of a bump
centred at (x, y) are given below.

===== ======= ====== ===================== ============================
Net   Columns Rows   Strap x (um)          Point y (um)
===== ======= ====== ===================== ============================
VDD   0 to 8  0 to 6 x - 3.8 and x + 6.2   y - 8, y and y + 8
VSS   0 to 9  1 to 6 x + 1.2               y - 8, y and y + 8
VSS   0 to 9  0      x + 1.2               0, 4 and 8
VSS   0 to 9  7      x + 1.2               272, 277.48 and 282.96
===== ======= ====== ===================== ============================

A VDD bump thus has six points and a VSS bump three, 378 and 240 in all,
and no point belongs to two bumps. The pads of VSS rows 0 and 7 reach past
the die and are cut back to its edge. The straps widened over the payload
banks keep their centre lines, so they add no points. The widened VSS
straps at x - 8.8 of columns 3 to 7 reach 0.8 um into those pads over the
banks, but their centre lines stay outside, so they are not fed there.

9 Scan
======

The block has 88 scan chains of at most 550 flops, on scan_in[87:0] and
scan_out[87:0]. The modes are set as below.

====== ========= ======= ====================================
Mode   scan_mode scan_en Clocks
====== ========= ======= ====================================
func   0         0       core_clk, rx_clk_0 to rx_clk_3
shift  1         1       scan_clk on every tree
====== ========= ======= ====================================

The chains are listed below with their lengths in this release (runs
port_route_05 and top_route_16, the same as in runs port_route_04 and
top_route_15).

=============== ============ ================= ==============
Chains          Level        Functional clock  Flops
=============== ============ ================= ==============
16N, 16N + 1    igb_port N   rx_clk_N          445, 446
16N + 2 to      igb_port N   core_clk          434 or 435
16N + 15
64 to 87        igb_top      core_clk          514 or 515
=============== ============ ================= ==============

Each chain holds one clock domain of one level, so no shift path crosses
between trees that are not balanced to each other, and in the shift mode
scan_clk drives every chain through the clock muxes. The scan flops have
only an inverted output, so a chain of odd length (445, 435 or 515 flops)
gives its input inverted at its output. The reset synchronizers are not on
the chains.
Every reset must be held high during shift, because the registers reset
synchronously, and shifting starts two scan_clk cycles after the last
reset rises.

10 Placement and orientation
============================

The partition is 65.34 x 130.68 um. The top places its four copies as
below.

========= =================== ============ ============================
Instance  Origin (um)         Orientation  Position
========= =================== ============ ============================
u_port0   (5.616, 144.720)    R0           P0, west edge, upper
u_port1   (5.616, 6.480)      R0           P1, west edge, lower
u_port2   (292.140, 144.720)  MY           P2, east edge, upper
u_port3   (292.140, 6.480)    MY           P3, east edge, lower
========= =================== ============ ============================

The following rules hold for every placement of the partition:

* Its MAC edge (west in R0) lies on a die edge and its link edge faces the
  centre. Copies on the east are mirrored about the y axis and never
  rotated, because its pins are on M4 across the east and west edges and on
  M5 across the south edge.
* An origin in R0 lies on the top's macro grid (0.432 um in x, 2.16 um in
  y), so that the partition's M4 and M5 pins land on the top's tracks. MY
  shifts the M5 pins by half a track, which the east channel takes up.
* M1 to M5 are closed over the whole partition. On M6 the top may route
  only in the open bands of the LEF, which hold a third of the tracks for
  the egress spine, and the straps between them are the supply pins.
* A channel between partitions, or between a partition and the die edge,
  is at most 12 um wide.

The top's grid and its drop analysis assume igb_top in R0 with a VSS bump
of the array of section 8 at its origin. Other placements have not been
analysed.

11 SRAM views
=============

Every SRAM macro (fakeregfile_64x64 in the partition, fakeram_256x128,
fakeram7_64x256 and fakeregfile_128x64 at the top) has one Liberty view, at
typical (0.7 V, 25 C), which is read at every corner with a 10% derate both
ways in place of the 5% on library cells. The kit has no layout for them.
Each clock pin of each macro is driven by a clock gate that its own enable
opens, so a macro sees an edge only in a cycle with an access. A memory
model that is put in place of a view must therefore hold its contents and
read data without a clock edge, as the views' behaviour does. The items
below rest on these views and are estimates.

* Setup of every path through a macro at SS: the payload read, the header
  store and descriptor reads at the top, and the rx FIFO read in the
  partition. The payload read is one of the two paths that set the clock.
* Hold at the macro inputs (50 ps in each model) at FF, and the scheduled
  early macro clocks that cover it.
* Every arc of either level's Liberty model whose path inside the level
  passes a macro.
* The macro powers in the IR drop analysis, which are the assumed values of
  section 8, not the models'.
* The GDS, in which an SRAM cell holds at most the pin shapes of its LEF,
  so DRC and LVS do not reach inside the macros.

12 Checks of the views
======================

12.1 Timing model against flat timing
-------------------------------------

``make check-model`` times the top at SS, TT and FF twice, each time on the
func SDC of the hand-off: once flat, with every partition copy linked to the
partition's routed netlist and SPEF, and once with the partition's Liberty
model of that corner. For every pin of every copy, except the clock pins,
it compares the worst setup slack and the worst hold slack of the paths
through the pin. The check fails where the two differ by more than 12 ps,
where a pin is timed in one session only, or where an input is missing or
older than its layout. The flat session is built as that of ``make
flat-timing``, with each copy's parasitics read by its path and the
partition's own crossing bounds and macro derates, but both sessions read
the hand-off SDC, so that every port delay refers to the same register in
both. On run top_route_16 the worst slacks through the partitions' pins,
reset pins aside, are setup +118.1 ps at SS and hold +16.7 ps at FF flat,
and +118.6 ps and +16.3 ps with the model (release 1.0, run top_route_15:
+193.0 and +20.1 flat, +193.1 and +20.0 with the model).

The margin is the sum of the three errors that a Liberty model makes at
its pins, listed below.

============================== ======= ======================================================
Error                          Bound   Basis
============================== ======= ======================================================
table interpolation and the    1 ps    inputs agree within 0.7 ps at every corner
input pins' capacitance
output driver seen through     3 ps    3.3 ps at the first receiver of the worst net
the model's tables                     (u_port1/lnk_data[166] at FF)
output slew handed to the      8 ps    0.22 ps of delay per ps of slew at that receiver
top's first cell                       (INVx1_ASAP7_75t_SL), times 36 ps of slew, a third
                                       more than the 27 ps by which that net's slew exceeds
                                       the model's
============================== ======= ======================================================

A partition output whose top-side net adds more slew than that needs a
buffer at the partition's edge before the model can stand for it. The
results on this release (``make handoff`` in run release_02, on runs
port_route_05 and top_route_16) are listed below, in ps, with delta the
model's slack less the flat slack; release 1.0 gave -2.1 to +0.2 (setup)
and -0.3 to +1.6 (hold) at the worst corners.

====== ======= ================= ================= ===================
Corner Pins    Setup delta       Hold delta        Over 12 ps
====== ======= ================= ================= ===================
SS     2,644   -3.2 to +0.5      -0.7 to +2.6      0
TT     2,644   -2.0 to +0.4      -0.5 to +1.2      0
FF     2,644   -1.6 to +1.1      -0.6 to +1.0      0
====== ======= ================= ================= ===================

The largest differences are on cfg_rdata of P3 and P1 and on lnk_data of
P1 (build/view_checks/model.rpt). On the earlier layouts of runs
port_route_02 and top_route_09 they reached 10.3 ps, on lnk_data of P0 and
P1. The reset pins are listed but not judged. The top bounds them
with set_max_delay -ignore_clock_latency, which cannot remove the clock
latency that the model counts inside its check arcs, so the model reads
them optimistic by the partition's clock latency to its reset
synchronizers: 135.0 to 141.2 ps at SS, 101.3 to 102.8 ps at TT and 81.4
to 81.8 ps at FF on run top_route_16, on flat slacks of at least 387 ps
(release 1.0: 139.8 to 139.9, 103.9 to 104.0 and 83.5 to 83.8 ps, on at
least 267 ps).

The check was seen to fail on three bad models. With the SS model given as
the FF model, FF hold differed on 2,605 pins, by up to 216 ps in the
optimistic direction. With an SS model written from the partition's clock
tree database, which is not routed, all 2,644 pins failed at SS. With 15 ps
added to the setup arc of lnk_ready alone, the check failed on that pin of
all four copies and on no other.

12.2 Abstract against GDS
-------------------------

``make check-abstract`` compares the partition's LEF with its GDS. The pin
shapes of every layer must be equal, each GDS pin label must lie inside
the LEF shapes of the pin that it names, and every LEF pin must be
labelled. Every GDS shape on a routing layer must lie under the LEF's
obstructions or pins of that layer, and every cut under those of both of
its metals. The outline must equal the GDS's die area.

On this release (run release_02) the 709 signal pins (674 on M4, 35 on
M5) and the 54 M6 supply straps are equal in both, as in release 1.0, M1 to M5 are closed over the whole
partition, and M6 is closed over 61.7% of it. No GDS shape lies outside the
obstructions and pins. The check was seen to fail on two bad abstracts:
with the pin cfg_addr[0] moved by two M4 tracks, it reported the shape
difference and the label outside its pin, and with one M6 obstruction strip
removed, it reported the five M6 wires and ten V5 cuts under it.

12.3 Hand-off SDC against its source
------------------------------------

``make check-sdc`` reads only the hand-off set of each level (the
partition's Liberty models standing in for the partition at the top) and
the source SDC kept beside each written one. For each level and mode it
times the level twice in a session with SS, TT and FF loaded, as in the
session that wrote the SDC: once with the written SDC and once with its
source, which needs the helper. The worst setup and the worst hold slack of
every endpoint at every corner must agree within 0.01 ps, the writer's
rounding of each value to 0.0001 ps with room for the sums along a path,
and no endpoint may be timed in one session only.

On the layouts of runs port_route_05 and top_route_16 (run release_02)
the two agree at every endpoint with a difference of 0.000 ps: 14,725
setup and 14,670 hold endpoints of the partition in func (14,717 hold in
shift), and 29,955 setup and 29,945 hold endpoints of the top in both
modes, at each corner (build/view_checks/sdc.rpt). On release 1.0's
layouts (port_route_04, top_route_15) they agreed the same way on 14,711,
14,656, 29,915 and 29,905 endpoints. The check was seen to fail on two bad SDC
files: with the -max input delay of lnk_ready removed from the partition's
func SDC, it failed on three endpoints at each corner, by up to 415 ps at
FF; with the hold uncertainty of scan_clk in the top's shift SDC lowered
from 8 to 7 ps, it failed on every one of the 29,905 hold endpoints by 1.0
ps.

12.4 Release 1.2
----------------

``make eco-handoff`` on the ECO'd layouts of the working checkout (runs
port_eco_01 and top_eco_01) passed all three checks: the model against flat timing on 2,644 pins
with worst differences of -3.2 ps (setup) and +2.6 ps (hold) at SS and
none over 12 ps, as on release 1.1, the abstract against its GDS on 711
pins, and the hand-off SDC against its source with a difference of 0.000
ps at every endpoint. On the checkout of run clean_signoff_05
(run release_03) the same three checks passed with the same figures.

12.5 Release 1.3
----------------

``make spare-handoff`` on the checkout of run clean_signoff_06 (run
release_05) passed all three checks on the spare'd views: the model
against flat timing on 2,644 pins with worst differences of -3.2 ps
(setup) and +2.6 ps (hold) at SS and none over 12 ps, the abstract
against its GDS on 711 pins, and the hand-off SDC against its source with
a difference of 0.000 ps at every endpoint. The set holds each level's
list of spares (section 14).

12.6 Release 1.4
----------------

``make fix-handoff`` on the checkout of run clean_signoff_08 (run
release_06) passed all three checks: the partition's model against flat timing on 2,644 pins
with worst differences of -3.2 ps (setup) and +2.6 ps (hold) at SS and
none over 12 ps, the abstract against its GDS on 711 pins, and the
hand-off SDC against its source with a difference of 0.000 ps at every
endpoint. The partition's views are release 1.3's, and the set holds the
ECO'd top's GDS, LEF, Liberty views, netlist, SPEF and SDCs with each
level's list of spares.

12.7 Release 1.5
----------------

``make relayout-handoff`` on a fresh clone of 67ceaf9, whose layout files
are those of release 1.5 (run relayout_signoff_02), passed all three
checks: the partition's model against flat timing on 2,644 pins with
worst differences of -2.5 ps (setup) and +1.6 ps (hold) at SS and none
over 12 ps, the abstract against its GDS on 711 pins, and the hand-off
SDC against its source with a difference of 0.000 ps at every endpoint of
both levels and modes. The top's views are written from the spare'd top,
and the set holds each level's list of spares.

13 Known limits of this release
===============================

* The Liberty models are of the functional mode only. The shift mode must
  be timed flat, as ``make flat-timing`` does (hold +15.8 ps at SS and
  +4.3 ps at FF on release 1.5's top, run top_relayout_02; +20.4 and +5.8
  on top_route_16), and
  its SDC is handed over for that.
  Flat timing of the shift mode carries one exception of its own, a hold
  false path to the partitions' synchronizer first stages, whose value is
  never captured during shift (*Project checks*, section 2.2).
* The partition's model reads the reset pins optimistic by the clock
  latency inside the partition (section 12.1). The top's model is written
  the same way and was not measured. The resets must be judged against
  their set_max_delay bound, not the models' arcs.
* The SRAM views are typical only and the SRAMs have no layout
  (section 11).
* The SPEF files of the three corners hold the same values (section 2).
* The make target checks the partition's abstract only. The same script,
  run by hand on the top's LEF and GDS of run top_route_16 (``make
  check-abstract`` with ABSTRACT_LEF and ABSTRACT_GDS set to them, run
  release_02), passed: 1,838 pins equal on M1, M2, M4, M5, M7, M8 and M9,
  and M1 to M9 closed, as on top_route_15.
* ``make check-sdc`` compares the hand-off SDC with its source in a session
  with all three corners loaded, as it was written (section 12.3). A
  session at one corner alone resolves the source to other reference
  registers; that was compared on the earlier partition layout of run
  port_route_02 only, where the worst slacks moved by 0.6 ps (setup at SS)
  and 0.1 ps (hold at FF) (section 2).
* The placed cell total of the block is about 151,800 (59,978 at the top
  and 22,955 in each partition, spares included), against about 116,000
  in the requirements (README).
* igb_top has been analysed only in R0 (section 10).

14 Spare cells
==============

From release 1.3 both levels carry clusters of spare cells for a later
fix in the metal layers alone (*Guingamp-IGB specification*, section 8.3).
The partition holds 308 spares and 26 tie cells in 26 clusters, and the
top 823 spares and 70 tie cells in 70 clusters (runs port_spare_01 and
top_spare_01). ``make spare-handoff`` puts a list of each level's spares
into its hand-off folder (NAME.spares.txt), one line a cell with its
cluster, instance, cell, place, orientation, and for each spare flop its
clock leaf, the distance to that leaf's nearest pin and the clock gate
that stops the leaf, if any. The places are those of the level's own
layout. In the top, each partition's spares lie where its placement and
orientation put them, mirrored in P2 and P3.

A fix that uses a spare is made as below, with no base-layer shape moved.

* Each input that the fix uses is taken off the cluster's tie net
  (spare_NN_low) and joined to its driver. Unused inputs stay tied.
* The output is joined to its load. The tie-high spare (spare_NN_one0)
  gives a constant one.
* A spare flop is clocked already. The fix joins its D and QN and leaves
  SE and SI tied low, so the scan chains and the test program stay as
  they are, and the flop is not scanned. Where the flop must be
  observed by scan, the fix stitches it into the nearest chain, and the
  test program changes with it.
* The partition's abstract is that of release 1.2. A fix inside the
  partition that changes no pin keeps it, and only its timing views and
  GDS are made again.
