..
   ==========================================================================
   rx_drop_02.rst
   Line rate runs on the write register change of release 1.5
   ==========================================================================

=========================================================
rx_drop_02: line rate runs on the write register change
=========================================================

1 Runs
======

The RTL is release 1.4's with ``eco/rtl_relayout.patch`` (a placed cell
that meets a read waits in its pair's write register, the cell's pair
registered a cycle ahead, lnk_above above 8 of 16 descriptors), and the
bench is release 1.4's with ``eco/tb_relayout.patch``, both as ``make
relayout-sources`` writes them. Every run is a Verilator build of
tools/sim.mk's flags, at a 20- or 12-bank count on a copy of the RTL whose
top takes that count as its default. The sweeps use seed 1 of
tests/line_rate_sweep/sweep.py (40 combinations, every rx period at
1.280 ns, core periods of 0.886, 0.888 and 0.892 ns, every fourth
combination with equal first edges). A frame counts as lost when it was
dropped at SOP, cut, or never seen at egress, which takes in a frame
dropped for want of a descriptor (NO_ROOM).

2 Results
=========

``make sim-line-cases`` ran the four cases over their fixed lists, on the
patched RTL and on release 1.4's, each in 3.5 minutes.

============================ ===== ============== ====================
Case                         Banks Release 1.4    Release 1.5
============================ ===== ============== ====================
``line_rate``, port 0 idle   20    10 of 16, 106  0 of 16
``line_rate``, port 3 idle   20    11 of 16, 95   0 of 16
``line_rate_short``          16    6 of 16, 24    0 of 16
``line_rate_short_full``     16    8 of 16, 28    0 of 16
============================ ===== ============== ====================

Each entry gives the combinations that lost frames, and the frames lost.
The random sweeps are given below. The release 1.4 figures at 16 banks
are those of run rx_drop_01, and the one at 20 banks was run on release
1.4's bench.

========================== ===== ============ ============
Frames and thresholds      Banks Release 1.4  Release 1.5
========================== ===== ============ ============
1,518 bytes, at reset      16    3 of 40, 8   0 of 40
600 bytes, at reset        16                 0 of 40
600 bytes, both at 511     16    19 of 40, 79 0 of 40
300 bytes, both at 511     16                 0 of 40
1,518 bytes, at reset      20    21 of 40     0 of 40
600 bytes, both at 511     20                 0 of 40
1,518 bytes, at reset      12                 0 of 40
600 bytes, both at 511     12                 0 of 40
========================== ===== ============ ============

Counters added to a copy of the RTL in the write scheduler, in the cases
of list a at 20 banks and list b with both thresholds at 511, give the
cycles in which a busy partition's cell was not placed, per placed cell.
Each figure below is taken over 48 partition runs.

====================== ============ ============== ============ =========
Case                   Cells placed Lost to writes Held pair    Per cell
====================== ============ ============== ============ =========
1,518 bytes, 20 banks  843,594      1,417          9,757        0.013 mean, 0.072 most
600 bytes, 16 banks    309,944      1,971          8,732        0.035 mean, 0.119 most
====================== ============ ============== ============ =========

3 Descriptor limit
==================

With the write register alone and the limit at 12, 600-byte frames at 511
lost a frame for want of a descriptor in 4 of 40 combinations, and
300-byte frames at 511 lost 16 frames in 14 of 40. Release 1.4 lost such
frames too: in its sweep logs of run rx_drop_01 some combinations show
more frames never seen than dropped at SOP. A monitor in a copy of the
descriptor queue gave each queue's peak use over the 40 combinations.

===================== ============= ============= =============
Limit of lnk_above    600 bytes     450 bytes     300 bytes
===================== ============= ============= =============
more than 12          15 and 16                   16
more than 10          13 and 14     14 and 15     13 to 15
more than 8           11            11 and 12     11 and 12
===================== ============= ============= =============

A queue thus gains up to four descriptors after lnk_above rises, while
its trimmed frames wait behind the bodies queued ahead of them. The limit
of 8 leaves four free, and no run of the tables above dropped a frame for
want of a descriptor. At 12 banks the 300-byte case peaked at 13.

4 Regression
============

On the patched RTL and bench every run of the bench passed in Verilator
(19 of 19) and in the four-state simulator (19 of 19), as did the 56 runs
of the clock sets, the random starts and the runs with plusargs. The
workload reached 550.7 Gb/s with the nominal clocks, against 552.8 Gb/s on
release 1.4.

Three checks of the change were seen to fail on a bad input: the payload's
assertion against a placement into a held register with the check taken
out of the scheduler (at 221 ns of ``workload``), its assertion that a
held cell is written within two cycles with the held pairs kept from the
grant loop, and the scheduler's assertion on the registered pair with the
pair taken from the old tail (at 92 ns). ``make sim-line-cases`` stopped
on an RTL copy without the top's bank default.

5 Not run
=========

No combination with rx clocks that differ by a few ppm was run, since the
bench's 2 ps step holds every rx clock at 1.280 ns. No frame length below
300 bytes was swept at 511, and no run had all four MACs at line rate with
600-byte frames.
