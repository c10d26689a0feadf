..
   ==========================================================================
   top_place_05.rst
   Trial of pair columns and a deeper egress band
   ==========================================================================

=============================================
top_place_05: pair columns and egress band
=============================================

1 Cause
=======

In run top_route_09 the write mux of bank pair 1 stood in the column of
pair 2, about 60 um from its banks, and its output wires crossed the bank
row on M6 with a routed length of 201 um for 54 um between the pins. The
bank reads reached the egress band over the header store through wires
of the same kind (204 um routed for 37 um). Over the banks M6 is the only
horizontal layer, and the global route's first pass found 66,393 tracks
of overflow that it removed by detours.

2 Change
========

Two trials were placed from the floorplan of top_route_09 and taken to
the tree stage. Both held the gates that feed one pair's macros alone in
an inclusive region over the column between its two macros (about 800
gates a pair). Trial a also moved the egress band's lower edge down to
the upper bank row. The first form of the columns also held the pairs'
address and source registers, and placed -234.8 ps short at the address
registers, whose logic lies in the centre, so the registers were taken
out again.

3 Results
=========

Slack is at SS with ideal clocks on placement parasitics, after the
placement stage's setup repair, except where marked.

============================= ============== ============== ==============
Figure                        top_route_09   trial a        trial b
============================= ============== ============== ==============
egress band                   above header   to bank row    above header
pair columns                  no             gates          gates
placement setup (ps)          +43.2          -82.3          +7.3
write to macro (ps)           +53.5          -76.6          +129.3
read to egress (ps)           +94.6          -32.0          +92.3
tree stage, estimate (ps)     -129.1         not run        -299.5
============================= ============== ============== ==============

The deeper band cost both paths at placement and was dropped. With the
columns alone the writes gained at placement, but each bit of the
scheduler's data register then had to reach all eight columns, and the
repair after the tree built those nets as chains of up to 13 small
buffers (900 ps), so the tree stage ended at -299.5 ps. A central mux
with one wire to each pair carries about a third of the broadcast's
wire. The columns were dropped too, and the writes were given a data
register per pair in the RTL instead (run top_route_10).

4 Not checked
=============

Neither trial was routed.
