..
   ==========================================================================
   mutants_02.rst
   The top's survivor 23 and the lead frame of run order
   ==========================================================================

===============================================
mutants_02: survivor 23 and run order's latency
===============================================

1 Runs
======

All runs are Verilator builds with the flags of tools/sim.mk, of release
1.4's RTL (eco/rtl.patch and eco/rtl_fix.patch on release 1.1's rtl/) and
of three copies of the bench, in a scratch folder outside the checkout:

* ``good``: the RTL as it is, with the bench of commit 0cac2d9;
* ``mut``: the RTL with the top's mutant 23 of the sign-off's draw, with
  the same bench. In igb_top.sv the constant of the no-grant arm becomes
  ``8'b00000100``, so that ``read_pairs`` shows a read of pair 2 whenever
  the registered grant is not a body grant;
* ``mutold``: the same mutated RTL with the bench of commit f5cd939, the
  bench that the top's sign-off of run clean_signoff_07 judged.

Run ``order`` ran on each binary in the five clock sets of the bench
(nominal, fifo_fill, lockstep, rx_fast, rx_slow) with seeds 1, 2 and 3, at
a core period of 0.8889 ns. tests/line_rate_sweep/sweep.py then ran the
three cases of run rx_drop_01 over the same 40 clock combinations (seed 1)
on ``good`` and ``mut``, four runs at a time.

2 Survivor 23 and run order
===========================

``order`` opens with 40 frames of eight cells, one at a time on port 1,
while ports 0, 2 and 3 write the cells of 1,518-byte frames with a bad FCS,
which leave no flit. Each first body flit must follow its header in the
next cycle (*Guingamp-IGB interface*, section 4.2). The lead frame before
them was meant to put the head of FIFO 2 on pair 2, so that every first
flit reads pairs 2 and 3. It was two cells long, which did so under the
common start pair of release 1.3. Under the start pairs of *Guingamp-IGB
specification*, section 3.4, FIFO 2 starts at pair 2, so that lead frame
put every first flit on pairs 4 and 5, where mutant 23 changes nothing.
At commit 0cac2d9 the lead frame takes its length from the start pair
formula, and is eight cells long at 16 banks.

========= ============================== ======================================
Binary    order, 15 runs                 Failure
========= ============================== ======================================
good      15 passed                      none
mutold    15 passed                      none, as in the sign-off's draw
mut       15 failed                      first body flit 2 cycles after its
                                         header (9 runs) or 3 cycles (6 runs),
                                         at most 1 allowed
========= ============================== ======================================

With the mutant, a write to pair 2 in the header grant's cycle yields to a
read that is not made, and its busy bit keeps the body grant of the next
cycle off pair 2. The check of the bench thus fails on the mutated RTL and
passes on the RTL as it is.

3 Line rate with the mutant
===========================

Frames lost over the 40 combinations, counted as in run rx_drop_01. The
``good`` figures equal rx_drop_01's at fa91bc8 in every case.

==== ======================== ============== ============ ============== ============
Case Frames and thresholds    good           good         mut            mut
                              combinations   frames lost  combinations   frames lost
==== ======================== ============== ============ ============== ============
a    1,518 bytes, at reset    3 of 40        8            2 of 40        4
b    600 bytes, both at 511   19 of 40       79           1 of 40        1
c    1,518 bytes, both at 511 3 of 40        13           8 of 40        27
==== ======================== ============== ============ ============== ============

Counters added to a further copy of the write scheduler, in combination 0
of case b (a combination that loses frames on ``good``), gave per
partition over the first 2,048 core cycles about 1,170 placed cells on
both binaries, with 298 to 311 yields to reads and 51 to 93 losses to
other partitions' writes on ``good``, and 311 to 349 yields and 49 to 74
losses on ``mut``, which lost no frame there. The mutant thus adds waits,
and moves the losses between cases rather than removing them: the losses
of section 11 of the specification depend on the phases in which writes
and reads meet, not on the average wait alone. No RTL change was made
from this.

4 Conclusion
============

The top's survivor 23 was a gap in the bench, opened when the start pairs
moved: run order no longer read pair 2. With the lead frame sized from the
start pair formula, order fails on the mutant in every clock set and seed
tried and passes on the design. The sign-off's verdict on the draw is in
run clean_signoff_08.
