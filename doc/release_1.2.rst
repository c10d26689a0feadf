..
   ==========================================================================
   release_1.2.rst
   Release note of Guingamp-IGB 1.2
   ==========================================================================

==========================
Guingamp-IGB release 1.2
==========================

1 What is released
==================

Release 1.2 reads an IEEE 802.1ad service tag (TPID 0x88A8) as a VLAN tag
at both levels, beside the customer tag (0x8100) that releases 1.0 and 1.1
read. It is made as an ECO on the routed databases of release 1.1 (commit
e8c3ab0, *Guingamp-IGB release 1.1*), whose RTL, bench, constraints and
layout scripts are unchanged: ``make signoff`` rebuilds release 1.1's
layouts, holds their DEFs to the hashes of runs port_route_05 and
top_route_16, and runs the ECO stage on each level. The RTL and bench
changes are the patches ``eco/rtl.patch`` and ``eco/tb.patch``. Each ECO'd
level has its own sign-off configuration, ``signoff/igb_port_eco.toml`` and
``signoff/igb_top_eco.toml``, with the locked limits of its level. The base
levels' own sign-off is release 1.1's (run clean_signoff_04) and is not run
again. Releases 1.0 (1a5f860) and 1.1 (e8c3ab0) stay buildable from their
commits.

2 Verdicts
==========

=================================== ======================== ========================
Run                                 igb_port_eco             igb_top_eco
=================================== ======================== ========================
``make signoff``, fresh clone of    SIGNOFF PASS, 30 passed  SIGNOFF PASS, 31 passed
55f70ad (run clean_signoff_05)
``signoff run --release`` on the    SIGNOFF PASS, 30 passed  SIGNOFF FAIL, 30 passed,
same checkout (runs release_03      (release_03)             failed: mutants
and release_04)                                              (release_04)
=================================== ======================== ========================

The project's own checks in ``make signoff`` passed, 15 of 16. The ECO's
power breakdown stopped on a missing input, since it looked for the cell
classes in release 1.1's folder, and passed on the same checkout once that
was fixed (commit 79f139d). The rebuilt DEFs of release 1.1 matched their
hashes, and the ECO'd DEFs equal those of the working runs byte for byte.
``make eco-handoff`` on the same checkout built the ECO'd hand-off set and
passed the model, abstract and SDC checks (run release_03; *Guingamp-IGB
integration notes*, section 12.4). The top's first release run was
stopped by the machine's out-of-memory killer (release_03) and was run
again alone on the same checkout, pulled to 9baf645 (release_04). By the
design's own bench, which binds at a release, its mutant draw is caught at
83.3% (25 of 30) against 85%, with the same five survivors as release
1.1's release run, and every other check passed with the figures of the
ordinary run. Release 1.2 is commit 9baf645, and like release 1.1 it holds
the top's mutant item open under a reason starting 'tool:' (section 7).


3 The change
============

A frame is VLAN-tagged when bytes 12 and 13 are 0x81 0x00 or 0x88 0xA8
(*Guingamp-IGB interface*, section 3.3). Its class is then CLASS_MAP bit
PCP, and a configuration request behind either tag has its EtherType at
bytes 16 and 17 and its fields from byte 18 (section 5.1). Only the outer
tag is read. Two decodes read the rule, and both change:

============= ============== ==============================================
Level         Unit           What the tag decides
============= ============== ==============================================
igb_port      igb_port_frame class, configuration request and trim of beat 0
igb_top       igb_admission  offset of the 64 configuration field bits
============= ============== ==============================================

Ports, registers, reset values, counters, the egress format and the
constraints do not change, and no register is added.

4 The ECO
=========

The ECO stage (``flow/eco/tag_eco.tcl``) runs on each level's routed
database, the partition first and then the top, which is timed with the
ECO'd partition's views. ``flow/eco/tag_patch.py`` simulates the routed
netlist and the patched RTL's synthesized netlist on the same vectors of
bytes 12 and 13, finds the net of the old decode in the first and the
new decode's cone in the second, and writes the edits: the cone's cells are
added, every load of the old decode moves to the copy, and the gates that
then drive nothing are removed. The new cells take the runs of fill
nearest the removed gates, with every other cell locked, and only the nets
whose pins changed are routed again. Repair runs only where a path through
the patch misses its margin, and may touch only the patch. The release's
own final stage then fills the gaps, traces the scan chains and writes the
views. The figures are those of runs port_eco_01 and top_eco_01.

============================================ ============== ==============
Figure                                       igb_port       igb_top
============================================ ============== ==============
cells added (sign-off, frozen check)         14             12
cells removed                                5              7
cells resized                                0              0
cells moved                                  0              0
nets rerouted (sign-off)                     39             40
filler cells removed under new cells         44             40
setup at the decode's registers, SS, 1.1     +102.9 ps      +112.9 ps
setup at the decode's registers, SS, 1.2     +59.8 ps       +41.0 ps
repair                                       none needed    none needed
============================================ ============== ==============

The new decode is one gate deeper than the old one, which cost 43 ps of
setup slack at the partition's registers and 72 ps at the top's. A first
run that placed each new cell at the mean of its pins missed by 30.3 ps in
the partition and by 494.1 ps at the top, where a repair that was not yet
held to the patch touched 14,530 nets and stopped in legalization (run
top_eco_01). The cells now aim at the removed gates, which release 1.1's
placer had put between the register and the decode's loads.

5 Verification
==============

The bench patch teaches the reference model the rule and adds three runs,
which the sign-off configurations give in one simulation after the config
run, since the command takes at most twelve runs:

============== ==============================================================
Run            Content
============== ==============================================================
stag_class     service-tagged frames of every PCP on every port under class
               maps that tell the classes apart
stag_config    service-tagged writes and reads on port 0 at every target,
               each read back with every other writable register and ID;
               requests on ports 1 to 3 discarded
stag_edge      double tags, a customer tag with 0x88A8 at bytes 16 and 17,
               values one bit away from either tag, service-tagged runts and
               trimmed frames, requests under trim pressure and with no free
               descriptor, and reads whose response fields expose a top that
               reads the untagged offset
============== ==============================================================

Each run fails on release 1.1's RTL. On a copy with only the partition
patched, stag_edge fails on the response's address field and stag_config
by time-out; on a copy with only the top patched, all three fail. The
locked bench cannot form 0x88 0xA8 at bytes 12 and 13: every data frame
that it builds carries a customer tag there and every configuration frame
0x88B5 or a customer tag (``tb/igb_tb.sv``, ``make_frame`` and
``cfg_send``). Its twelve runs pass on the patched RTL with the same output
as on release 1.1.

Equivalence (*Project checks*, section 9): each ECO'd netlist equals the
patched RTL (the project's proof in mode replace, and the sign-off's equiv and rtl
checks) and the patched synthesized netlist register by register. Against
release 1.1's synthesized netlist the register-by-register proof ends not
equivalent on exactly the registers that the decode feeds. The proof in
mode replace against release 1.1's RTL gave no answer within its 1,500 s
budget and is not counted.

The change and the ECO plan were reviewed against the requirements alone.
The findings E1 to E13 are in *Guingamp-IGB design review*, section 4, each
with its fix and the run that covers it.

6 Before and after
==================

The table gives each level's sign-off figures in release 1.1 (run
clean_signoff_04, configurations igb_port and igb_top) and in release 1.2
(run clean_signoff_05, configurations igb_port_eco and igb_top_eco).

=============================== ============= ============= ============= =============
Figure                          igb_port 1.1  igb_port 1.2  igb_top 1.1   igb_top 1.2
=============================== ============= ============= ============= =============
setup, func, SS                 +13.0 ps      +12.1 ps      +32.2 ps      +32.2 ps
setup, func, TT                 +114.9 ps     +115.5 ps     +157.1 ps     +157.1 ps
setup, func, FF                 +164.6 ps     +163.6 ps     +194.3 ps     +194.3 ps
hold, func, FF                  +9.7 ps       +9.7 ps       +4.8 ps       +4.8 ps
hold, shift, FF                 +10.5 ps      +10.5 ps      +4.8 ps       +4.8 ps
setup, shift, SS                +793.4 ps     +793.5 ps     +485.2 ps     +485.2 ps
worst slew                      269.6 ps      269.7 ps      315.6 ps      315.6 ps
IR drop, VDD and VSS            0.306, 0.336% 0.306, 0.336% 1.39, 1.50%   1.39, 1.50%
power at TT, workload           33.92 mW      33.93 mW      345.28 mW     345.29 mW
cell area                       4,192.9 um2   4,193.6 um2   9,336.8 um2   9,337.3 um2
placed cells                    22,612        22,621        60,012        60,017
throughput, workload            552.7 Gb/s    552.7 Gb/s    552.7 Gb/s    552.7 Gb/s
coverage, lines and branches    99.7, 99.3%   100, 100%     99.6, 99.2%   99.6, 99.5%
mutants, all and control        93.3, 85.0%   93.3, 85.0%   86.7, 85.0%   86.7, 85.0%
=============================== ============= ============= ============= =============

The project's own figures on the same layouts (``make eco-checks``) are
those of release 1.1 to the tenth of a picosecond for flat timing (func
setup +20.5 ps at SS, hold +5.8 ps at FF; shift hold +20.4 and +5.8 ps),
the hold-buffer shares (5.13% and 6.23%) and the macro groups (port_macros
-75.2 and -38.4 ps, top_macros -82.0 and -41.6 ps at SS and FF). The
partition's core_clk insertion rose from 192.1 to 193.1 ps and its skew
from 12.6 to 13.6 ps at SS, on the rerouted wires beside its tree.


7 What stayed open
==================

- The top's mutant draw at a release, 83.3% against 85% (release_04).
  Survivor 14, the test pin of the rx FIFO's SRAM 3 write gate tied high,
  changes no output of the rx FIFO by the project's own proof (``make
  survivor-proof``), but the sign-off's proof gives no verdict on the flat
  top within its CPU limit, so the item is pending with a reason starting
  'tool:'. The other four survivors change no output of the top in the
  twelve runs (patched tb/README.rst, section 3.3), which is shown by
  simulation and not by proof, and they are within the four that the bar
  allows. The extra bench, which catches 14, counts in ordinary runs only
  (86.7%).
- The margins, cell total, SRAM views, power estimate, drc sampling and
  audit time of release 1.1 stand as its release note gives them, with
  the partition's setup at +12.1 ps at SS.
- The proof in mode replace against release 1.1's RTL gave no answer
  within its budget (*Project checks*, section 9).

