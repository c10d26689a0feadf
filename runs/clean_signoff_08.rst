..
   ==========================================================================
   clean_signoff_08.rst
   make signoff of release 1.4 with run order's pair 2 check
   ==========================================================================

=================================================
clean_signoff_08: make signoff on a fresh clone
=================================================

1 Run
=====

``make signoff`` ran on a fresh clone of commit 533567c with an empty
build folder, from 14:19 to 16:07 UTC (6,447 s on 15 cores, beside
``make ci`` on another fresh clone and, from 14:38, the release runs of
run release_06 on the same checkout). Commit 533567c differs from the
checkout of run clean_signoff_07 in the bench alone (``eco/tb_fix.patch``:
run order's lead frame is sized from the start pair formula, run
mutants_02), in ``signoff/pending``, now empty, and in documents and run
records. It synthesized both levels, the patched RTL and the fixed top,
rebuilt release 1.1's layouts and checked their DEFs against
``eco/base.sha256`` (``igb_port.def: OK``, ``igb_top.def: OK``), ran both
tag ECO stages and checked their DEFs against ``eco/tag.sha256`` (both
OK), ran the spare stage of both levels and the ECO of release 1.4 on the
spare'd top, signed off the partition beside the top's rebuild, then
signed off the top beside the project's own checks. The spare'd
partition's DEF and the ECO'd top's DEF were byte-equal (``cmp``) to
those of the working checkout (runs port_spare_01 and top_fix_01). The
clone was not pulled while it ran.

2 Verdicts
==========

========== ================ =========================================== =======
Level      Verdict          Checks                                      Time
========== ================ =========================================== =======
igb_port   SIGNOFF PASS     30 passed; not applicable: antenna,         16 min
_fix                        rebuilt, levels, faults
igb_top    SIGNOFF PASS     31 passed; not applicable: antenna,         75 min
_fix                        rebuilt, faults
========== ================ =========================================== =======

The sign-off's lines of the top's mutant item:

::

   PASS  mutants      2 of 2 items passed, 4182 s
           note: all: set aside by rule, without proof, and redrawn: 13, 21, 24. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
           note: survivor 8 (all): ...igb_port_frame.sv:183: u_port3.u_frame.byte_mask[128] stuck at 1
           note: survivor 28 (all): bit 0 of a constant inverted in 'memwr_v2', in the logic of u_port3.u_link.st_fcs
           note: survivor 29 (all): ...igb_ingress.sv:245: g_ingress[2].u_ingress.link_rsv stuck at 1 in 'link_rsv | newest_valid', ...
           note: survivor 31 (all): ...igb_port_link.sv:220: u_port2.u_link.g_queue[0].entry_last stuck at 0
   SIGNOFF PASS igb_top_fix: 31 passed; not applicable: antenna, rebuilt, faults

The draw is the one of clean_signoff_07, since the RTL is the same. Of its
30 mutants 26 were caught (86.7%, bar 85%), mutant 23 now by run order,
and 17 of 20 in control logic (85.0%, bar 70%). The partition's draw
gave 28 of 30 and 17 of 20, as before.

============================= ======================== ========================
Figure                        igb_port_fix             igb_top_fix
============================= ======================== ========================
setup, func, SS               +13.0 ps                 +32.0 ps
hold, func, FF                +9.8 ps                  +4.8 ps
power, workload at TT         34.07 mW (goal 40.0)     346.24 mW (goal 405.0)
cell area                     4,230.0 um2 (goal 4,250) 9,440.2 um2 (goal 9,500)
cells added, removed, moved   308, 0, 0 (spares)       80, 0, 0
nets rerouted                 77                       465
static IR drop, worst rail    0.336%                   1.506%
coverage, lines and branches  100%, 100%               99.6%, 99.5%
mutants, all / control        93.3% / 85.0%            86.7% / 85.0%
throughput, workload run      552.8 Gb/s               552.8 Gb/s
============================= ======================== ========================

Every figure but the top's mutant share equals clean_signoff_07's. The
frozen check passed at the top, the goals were met, the levels check
found the partition's run of the same GDS passing, and the record check
found every figure within 2% of runs/signoff.csv at both levels.

3 Own checks
============

All 17 passed (``own checks: 0 of 17 failed``): the spare check of both
levels and its three bad DEFs, the ECO'd top's proof against the fixed RTL
and the partition's against release 1.2's, the floorplan checks, the
partition's clock report, reset-x (0 of 6 parts failed), the scan shift
checks of both levels, the lockstep comparison against release 1.0 with
the changed units taken in (3 seeds), the survivor proof, flat timing in
both modes, the skew schedule and the hold buffer shares, whose generated
tables came out equal to the committed ones (``git status`` was clean
after the run), and the power breakdown.
