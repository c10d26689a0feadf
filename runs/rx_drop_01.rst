..
   ==========================================================================
   rx_drop_01.rst
   line_rate over random clock combinations, before and after
   ==========================================================================

====================================================
rx_drop_01: line_rate over random clock combinations
====================================================

1 Runs
======

The bench's ``line_rate`` run was repeated over 40 clock combinations drawn
with seed 1 by tests/line_rate_sweep/sweep.py, on the RTL of fa91bc8, which
spreads the body FIFOs' start pairs, and on that of 847cd4f, the commit
before the start pairs were spread. The RTL of 847cd4f was taken with
``git archive 847cd4f rtl`` into a scratch folder under build/, beside a
copy of the present tb/, and built there with ``make -f tools/sim.mk
sim-build``. Both binaries are Verilator builds of the same bench, so the
two sides differ in rtl/ alone.

Each combination has a core period of 0.8856, 0.8889 or 0.8922 ns (13, 13
and 14 combinations, run on the bench's 2 ps step as 0.886, 0.888 and 0.892
ns), every rx period at 1.280 ns, which is the only period within 100 ppm
on that step, and each rx first edge drawn over one period in 1 ps steps.
In every fourth combination (10 of 40) the four first edges are equal. The
bench seed is 1 in every run. Three cases, a, b and c in the tables below,
were run on each binary, six runs at a time:

.. code-block:: text

   sweep.py --count 40 --seed 1 --jobs 6 --binary BINARY
   sweep.py --count 40 --seed 1 --jobs 6 --binary BINARY +line_bytes=600 +line_threshold=511
   sweep.py --count 40 --seed 1 --jobs 6 --binary BINARY +line_threshold=511

Each sweep took 14 to 16 s. ``make line-rate-sweep LINE_RATE_JOBS=6``
repeated case a on fa91bc8 and printed the same 40 lines. A frame counts
as lost when it was dropped at SOP (RX_DROPS) or cut (MAC_ERRORS) at an rx
FIFO, or never appeared at egress. Per port the larger of RX_DROPS plus
MAC_ERRORS and the frames never seen is taken.

2 Results
=========

Every one of the 240 runs ended and was judged from its log. No run
crashed, timed out or failed another check, and every failing run failed
on the frame loss check alone. The combinations that lost frames are
compared below.

==== ======================== ============== ============= ============== =============
Case Frames and thresholds    847cd4f        847cd4f       fa91bc8        fa91bc8
                              combinations   frames lost   combinations   frames lost
==== ======================== ============== ============= ============== =============
a    1,518 bytes, at reset    33 of 40       100           3 of 40        8
b    600 bytes, both at 511   21 of 40       107           19 of 40       79
c    1,518 bytes, both at 511 33 of 40       157           3 of 40        13
==== ======================== ============== ============= ============== =============

The counter sums over the 40 combinations of each sweep are given below.
The first loss is the time after the first SOP at which a missing frame was
first seen at egress, over the combinations that lost frames. In one
combination of case c at 847cd4f the lost frame was not seen missing before
the drain.

==== ========= ======== ========== ========== ============= =============
Case RTL       RX_DROPS MAC_ERRORS never seen first loss    first loss
                                              (median, us)  (range, us)
==== ========= ======== ========== ========== ============= =============
a    847cd4f   100      0          100        2.0           1.9 to 19.6
a    fa91bc8   8        0          8          17.8          16.7 to 23.3
b    847cd4f   104      1          107        6.7           3.5 to 22.4
b    fa91bc8   75       0          79         9.1           2.0 to 21.5
c    847cd4f   157      0          157        2.0           1.9 to 21.1
c    fa91bc8   13       0          13         18.6          16.2 to 22.8
==== ========= ======== ========== ========== ============= =============

At fa91bc8 the 1,518-byte frames are still dropped at SOP in 3 of 40
combinations, in both case a and case c. Two of the three in case a have
equal first edges. The losses come 16 us or more into the run, where most
combinations of 847cd4f lost their first frame near 2 us. The bench's own
clock sets still pass ``line_rate`` at fa91bc8. The spread start pairs
therefore do not remove the drops for every combination within 100 ppm.
With 600-byte frames and both thresholds at 511, 19 of 40 combinations
still lose frames, against 21 of 40 before. In four of those the frames
never seen exceed RX_DROPS by one, and the run stops before the top's
counters are read, so NO_ROOM was not seen. The only cut was at 847cd4f,
case b, combination 35 (MAC_ERRORS 1 on port 1).

Combination 26 of case a at fa91bc8 (core 0.8889 ns, rx first edges 0.435,
1.110, 1.221 and 0.173 ns) ends as follows:

::

   16777.400 ns  first frame seen missing at egress
   24077.400 ns  393, 393 and 393 frames sent on ports 1 to 3
   25254.720 ns  ports 0 to 3: RX_DROPS 0 1 1 1, MAC_ERRORS 0 0 0 0, never seen 0 1 1 1
   BENCH FAIL line_rate: frames lost at line rate, ports 0 to 3: RX_DROPS 0 1 1 1, MAC_ERRORS 0 0 0 0, never seen 0 1 1 1 (first missed at egress 16700 ns after the first SOP) at 25254.720 ns

The same combination at 847cd4f first saw a missing frame at 2,010 ns.

3 The sweep's failures on bad input
===================================

The sweep was also run where it must fail. Each case below exited with 1,
but for the refused plusarg, which exited with 2.

=============================================== ======================================
Input                                           Report
=============================================== ======================================
the 847cd4f binary, case a                      33 of 40 combinations lost frames,
                                                100 frames in all
no binary at the given path                     no binary, before any run
a program that prints nothing (``/bin/true``)   2 of 2 could not be judged, no clock
                                                lines in the log
a time limit of 0.3 s                           2 of 2 could not be judged, timed out
``+line_bytes=20``                              2 of 2 could not be judged, the bench
                                                refuses the length
``+period_ns=1`` among the extra plusargs       refused before any run
=============================================== ======================================

4 Not checked
=============

The sweep ran in Verilator alone. In the other simulator ``line_rate`` was
run once at the nominal clocks with the defaults (BENCH PASS) and once with
``+line_bytes=600 +line_threshold=511`` (RX_DROPS 0 9 11 14, never seen 0
10 11 14, as in Verilator). Every rx period was 1.280 ns, so no combination
had rx clocks sliding against each other, and only bench seed 1 was run,
with 24 us of traffic a run. The cause of the late drops at fa91bc8 and of
the losses in case b was not looked into, and no RTL was changed. The
other runs of the bench were not repeated after the bench change, which
touches ``line_rate`` alone. With the defaults, ``line_rate`` passed in
Verilator in all five clock sets.
