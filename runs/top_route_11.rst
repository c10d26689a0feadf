..
   ==========================================================================
   top_route_11.rst
   Repair margins after the tree, rx chains measured in shift
   ==========================================================================

=====================================================
top_route_11: repair margins and rx chain measurement
=====================================================

1 Change
========

From the stitched database of top_route_10: the repair after the tree
keeps 30% of the slew limit and 20% of the capacitance limit in hand, and
the ECO measures the rx scan clock chains with scan_clk passing the muxes,
aiming each partition's rx pin 9.4 ps behind its core pin (the
partition's own difference of insertion).

2 Results
=========

============================== ============== ==============
Figure                         top_route_10   top_route_11
============================== ============== ==============
global route setup (ps)        -75.3          -159.2
setup at SS, flow (ps)         +9.7           +5.1
hold at SS / FF, flow (ps)     +17.1 / +9.6   +23.7 / +8.7
slew violations, flow          15             13
hold buffer share              5.63%          7.70%
macro offset at SS (ps)        -67.7          -80.8
flat shift hold SS / FF (ps)   -55.6 / -79.4  -15.1 / -54.6
============================== ============== ==============

The margins did not reach the scan_en nets into the clock gates, which
were still 620 ps at their test pins. With scan_en under case analysis
the timer gave those nets no slew at all, and the repair passed them: a
test on the tree stage's database read 28 ps at a test pin that the same
wires carry at 520 ps once the port is given an arrival.

Flat shift hold still missed, at port 3 with its rx tree 105 ps late at
SS and at port 1 with its rx tree 92 ps early at FF. Levelled on the pins,
the partitions' own trees differ from their standalone figures by up to
30 ps, and the delay buffers scale differently from the tree between SS
and FF. The synchronizer first stages capture their scan input in the
shift mode, so the way taken is a shift-mode hold exception on their
functional inputs, proved by the scan shift simulation with those inputs
held at X (*Project checks*, scan shift).
