..
   ==========================================================================
   rx_drift_01.rst
   Line rate runs with rx clocks apart by ppm
   ==========================================================================

====================================================
rx_drift_01: line rate runs with drifting rx clocks
====================================================

1 Runs
======

The bench holds its clocks on a 2 ps period grid at 1 ps precision, so in
every line rate run of rx_drop_02 the four rx clocks ran at exactly
1.280 ns and kept their phases for the whole run. ``make sim-line-drift``
builds a copy of release 1.5's bench at 1 fs (tests/line_rate_sweep/
drift_bench.py: the time precision, the rounding of the clock plusargs,
the half periods and the printed clock lines), so that each rx clock can
run anywhere within 100 ppm and the rx clocks drift against each other
over a run. It runs six fixed cases and four sweeps of 40 random
combinations (``sweep.py --fine``, seed 1), each bank count built as for
the line rate cases. The fixed cases are the clocks of the runs that lost
frames on release 1.4, at 20 banks (case a, 1,518-byte frames, port 0
idle) and at 16 banks (case b, 600-byte frames, port 3 idle, thresholds at
reset and both at 511). The bench's first edge is the delay before a
clock's low half, so each case is run with its times as first edges (a,
b) and as first rises (a_rise, b_rise). The core clock rises first at half
its period, since the phase of the failing runs' core clock is not known.

A scratch copy of the drift bench with a monitor on every clock edge ran
case a: the mean periods over 10,000 cycles were 1.280052, 1.280023,
1.280020 and 1.279956 ns, and 0.888977 ns for the core clock, as asked.

2 Results
=========

The runs of release 1.5's RTL (``make sim-line-drift``, 64 s) and of
release 1.4's (``LINE_DRIFT_RTL=build/fix/src/rtl``, 157 s with its
builds) are given below. Each entry gives the combinations that lost
frames and the frames lost.

================================== ===== ============== ==============
Case or sweep                      Banks Release 1.4    Release 1.5
================================== ===== ============== ==============
``line_rate`` a, port 0 idle       20    0 of 1         0 of 1
``line_rate`` a_rise, port 0 idle  20    1 of 1, 1      0 of 1
``line_rate_short`` b              16    0 of 1         0 of 1
``line_rate_short`` b_rise         16    0 of 1         0 of 1
``line_rate_short_full`` b         16    0 of 1         0 of 1
``line_rate_short_full`` b_rise    16    0 of 1         0 of 1
``line_rate`` sweep, port 0 idle   20    14 of 40, 123  0 of 40
``line_rate`` sweep                16    2 of 40, 4     0 of 40
``line_rate_short`` sweep          16    7 of 40, 31    0 of 40
``line_rate_short_full`` sweep     16    5 of 40, 11    0 of 40
================================== ===== ============== ==============

Release 1.4 fails 5 of the 10, and release 1.5 none. ``make
sim-line-cases`` on the bench as it stands still passes 4 of 4 after the
change to tools/sim.mk.

3 Seen to fail and not run
==========================

The copy's build stopped when an edited line was missing or found twice,
the sweep refused listed clocks off the 1 fs grid or outside their band,
and a fine sweep of the bench's own 1 ps build ended in errors, not
passes, since its clock lines show 3 decimals. The four sweeps use one
seed, so they run the same 40 clock sets. The second simulator was not
run. The cases b and b_rise pass on release 1.4 as well, so they show no
loss here; the sweeps at 16 banks do.
