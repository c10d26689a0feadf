..
   ==========================================================================
   port_route_04.rst
   Partition in the frozen outline
   ==========================================================================

========================================
port_route_04: frozen outline, new count
========================================

The partition of commit 172f0e9 laid out in the outline frozen with the
RTL, 65.34 x 130.68 um, at 53.3% planned utilization.

============================== ============== ============== ==============
Figure                         port_route_02  port_route_03  port_route_04
============================== ============== ============== ==============
die (um)                       65.34 x 130.68 65.61 x 131.22 65.34 x 130.68
setup at SS, flow (ps)         +24.8          +37.1          +18.4
hold at FF, flow (ps)          +10.0          +6.3           +6.1
cells, no taps or fill         23,562         22,841         see sign-off
core_clk insertion mean (ps)   186.7          182.6          184.6
rx_clk insertion mean (ps)     177.3          175.7          174.0
============================== ============== ============== ==============

The top aims each partition's rx clock pin 10.6 ps behind its core clock
pin in the shift mode, from this layout's clock report.
