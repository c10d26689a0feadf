..
   ==========================================================================
   port_route_05.rst
   Partition with clock gates on its SRAMs and data registers
   ==========================================================================

==================================================
port_route_05: the partition with its clock gates
==================================================

1 Run
=====

The partition of commit e7fa128 was laid out from its floorplan in the
frozen outline. Against port_route_04 it gates each FIFO macro's wclk and
rclk by the macro's own enable (run power_01: the read enables are high
51.9% of the time and the write enables 74.8%, while the views charge every
clock edge), gates the CRC stage's data1 and the five header CRCs in place
of their hold muxes, sizes each macro gate to ICGx4 in SLVT beside its pin
with a BUFx12f driver at the branch's root, and prices area low in the
repairs. ``make final-port`` ran it in about a minute at four threads, and
its sign-off ran as a whole (``signoff run signoff/igb_port.toml -j 4``).

2 The macro branches
====================

With ICGx1 and a driver behind it, the rclk pins came 47 ps later than the
offset allows even on a branch straight from the port (offset -32.2 ps at
the tree stage). An ICGx4 that drives its pin directly and a BUFx12f at the
branch's root brought them to -59.7 ps, and the SLVT flavour of the gates
to -72.0 ps. A delay buffer moves the group by 12 to 40 ps, so the branch's
driver and gates then take the flavour that lands the group nearest its
target, at the tree stage, on the global routes and on the extracted wires.
The tree stage's log:

::

   clocks: round 1, core_clk flops 191.1 ps, macro pins 113.2 to 119.0 ps, offset -75.1 ps
   clocks: core_clk flavours set, macro pins 110.0 ps, offset -81.1 ps
   clocks: rx_clk flavours set, macro pins 104.8 ps, offset -81.0 ps

The routed rx branch came 13.6 ps later than on the global routes and was
set again on the extracted wires (-67.0 to -80.6 ps). The core branch
stays at -69.2 ps, which is its fastest set: it runs from the port with no
delay buffer, and the tree's budget of 215 ps inside the partition leaves
no room to delay the flops instead.

3 Figures
=========

The figures of both layouts are compared below. Slack and power are the
sign-off's, the offsets come from ``make clock-report-port`` and the cell
figures from the flow's final report.

================================ ============== ==============
Figure                           port_route_04  port_route_05
================================ ============== ==============
setup at SS (ps)                 +23.5          +13.0
hold at FF, func (ps)            +4.7           +9.7
hold at FF, shift (ps)           +7.3           +10.5
power at TT, workload (mW)       42.48          33.92
of which SRAM Liberty (mW)       21.10          13.15
cell area (um2)                  4,249.9        4,192.9
cells                            23,144         22,612
hold buffers (flow's count)      2,873          2,878
IR drop, worst rail              0.442%         0.336%
macro group at SS (ps)           -74.5          -75.2
macro group at FF (ps)           -44.8          -38.4
mutants, all and control         90.0%, 85.0%   93.3%, 85.0%
lines and branches               99.7%, 99.4%   99.7%, 99.3%
================================ ============== ==============

The setup slack fell by 10.5 ps, because the low area price leaves less in
hand; it is positive in both modes at every corner. The macro group meets
its targets within 20 ps at both corners, the core branch at -69.2 ps (SS)
and -33.1 ps (FF) against -80 and -45 ps, 10.8 and 11.9 ps inside the
tolerance.

4 Sign-off
==========

The whole run passed every check but record, whose figures are those of
port_route_04 until a run records them:

::

   PASS  slack        42 of 42 items passed, 487 s
   PASS  power        4 of 4 items passed, 530 s
   PASS  goals        3 of 3 items passed, 0 s
   FAIL  record       15 of 17 items passed, 0 s
           fail power_mw: 33.925, recorded as 42.487 (within 0.85)
           fail synth_cells: 17177, recorded as 17711 (within 354)

The goals are the partition's power_mw at most 40.0 and cell_area_um2 at
most 4,250. A second whole run on the same layout, rebuilt byte for byte
after hook changes that the partition does not call, with ``--record``,
gave SIGNOFF PASS with 28 checks passed and the same figures, and wrote
the partition's rows of runs/signoff.csv:

::

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS igb_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record ``make equiv-port`` proved the synthesized netlist equal to
the RTL, and ``make gating-compare`` found every port and SRAM access equal
to release 1.0's (tests/gating_compare).
