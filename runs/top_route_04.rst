..
   ==========================================================================
   top_route_04.rst
   Top clock root at the die centre and macro branch
   ==========================================================================

==========================================================
top_route_04: clock root at the die centre, no gate copies
==========================================================

1 Cause
=======

On the routed layout of top_route_03 the macro clock pins arrived 60.8 ps
after the top flops at SS, against the schedule's 80 ps ahead, and 5,863
hold buffers stood at macro inputs. The clock paths showed why. The placer
had left the core clock mux at (82.6, 139.1) um, beside partition P1, while
the clock port is in the south middle at (181.5, 0) um. Every branch
therefore ran from the port to the die centre, west to the mux, and back
east. The macro branch's tap, 26 ps after the mux, fed a trunk buffer
160 um away, and the branch took 233 ps from the tree's first net:

.. code-block:: text

   46.7 1016.7 ^ u_core_clock_mux.u_mux/Y (AO22x1_ASAP7_75t_SL)
   25.8 1042.5 ^ clkbuf_0__15947_/Y (BUFx12f_ASAP7_75t_L)
   25.8 1068.4 ^ macro_clock_tap_2/Y (BUFx12f_ASAP7_75t_L)
   76.5 1144.8 ^ macro_clock_trunk/Y (BUFx12f_ASAP7_75t_L)
   70.8 1215.7 ^ macro_clock_quarter_3/Y (BUFx12f_ASAP7_75t_L)
   57.6 1273.3 ^ macro_clock_pin_8/Y (BUFx6f_ASAP7_75t_L)

The tree builder had also made four copies of the clock mux (CTS-0908).
Their select and scan clock inputs were not buffered, and they headed the
final slew report (835.7 ps at clone_2's B2 against 320 ps).

2 Changes
=========

- The clock tree stage moves the core clock mux and its select inverter to
  the die centre before the tree is built, and feeds its scan clock and
  scan mode inputs from the south ports through three buffers each. The
  mux is kept from sizing and copying.
- The tree builder makes no copies of gates in the clock network.
- The macro branch may also be tapped from the mux output net itself.

The mux was legalized to (199.8, 141.5) um, in the logic column of pair 2.

3 Results
=========

The final layouts are compared below at the flow's extraction, and the
clock figures come from ``make skew-schedule`` on each final netlist and
SPEF.

============================== ============== ==============
Figure                         top_route_03   top_route_04
============================== ============== ==============
setup at SS (ps)               -109.0         -239.3
TNS at SS (ps)                 -5,091.1       -13,659.0
failing setup endpoints        171            348
hold at SS / FF (ps)           +24.0 / +9.9   +26.7 / +9.5
route markers                  685            963
cells, no taps or fill         63,958         58,475
cell area (um2)                8,921.3        8,499.3
hold buffers                   12,915         7,704
hold buffer share of area      11.33%         6.98%
slew violations listed         187            182
macro offset SS / FF (ps)      +60.8 / +55.6  -45.9 / -24.0
skew through hierarchy SS (ps) 116.1          116.7
============================== ============== ==============

The hold buffer share now meets the top's 10%. Setup is worse because the
macros now capture ahead of the top flops, as the schedule asks, and the
write paths into the banks carry no hold buffers that hide it any more.
The worst paths are the ingress skid gate enable (-239.3 ps, from the FIFO
tail through the write scheduler), the bank write data from
u_write_sched.place_data (-186.0 ps) and the request state into the
admission (-134.2 ps). On the write path the scan flop drives 22.6 fF
with a 354.6 ps slew, so the repair of the routed layout, which was taken
back because of the route markers, is what that path is missing:

.. code-block:: text

   2  22.6 354.6 234.0  668.9 ^ u_write_sched.place_data[864]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   7  57.8 318.3 186.7  855.6 ^ rebuffer10443/Y (BUFx3_ASAP7_75t_R)

The macro branch routed 34.6 ps slower than its placement estimate, as in
top_route_03 (33 ps), while the top flops' mean arrival matched its
estimate. The latest top flop, g_ingress[3].u_ingress.header_beat0[12],
arrives 100 ps after the mean through one clock net of its gate's tree
that took 115.4 ps, which is what sets the skew through the hierarchy.

4 Open
======

The route markers rose from 685 to 963. The router names the wires over
u_desc_queue.u_store.u_macro as the main cause. Setup, skew and the macro
offset at SS (14 ps outside its tolerance) stay open.
