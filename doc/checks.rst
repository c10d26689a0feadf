..
   ==========================================================================
   checks.rst
   Reset, scan, timing, skew, hold, clock gate, survivor and ECO checks
   ==========================================================================

==============
Project checks
==============

1 Four-state reset simulation
=============================

1.1 Method
----------

Wide data registers carry no reset where a valid bit qualifies them
(*Specification*, section 6). The four-state reset simulation shows that
this leaves no control output unknown once the resets are released.
``make reset-x`` runs it and fails when any run fails. Its logs are written
to ``build/checks/reset_x/``.

Every register and memory starts unknown. All clocks run at their own
periods (core_clk 0.8889 ns, rx_clk 1.28 ns with the four top clocks a few
ps apart and out of phase, scan_clk 10 ns). All inputs are held at known
idle values: MAC valid, credit return, register access, scan_mode and
scan_en at 0, and lnk_ready at 1 at the partition. core_rst_n and every
rx_rst_n are asserted from time 0 for the minimum reset length of 41 ns
(*Guingamp-IGB interface*, section 7) and released together. The outputs
below are then sampled at every falling edge of core_clk for 400 cycles.

========= ===================================================== ==============================
Level     Never unknown                                          Known while valid is 1
========= ===================================================== ==============================
igb_top   fab_tx_valid, fab_tx_kind, fab_tx_queue                fab_tx_data, fab_tx_info
igb_port  lnk_valid, lnk_kind, lnk_last, lnk_rsv_valid,          lnk_data, lnk_bytes, lnk_status,
          lnk_rsv_class, lnk_rsv_config, cfg_rvalid              cfg_rdata
========= ===================================================== ==============================

Because no frame or register access is offered, every valid output must
also stay 0. This second rule gives the runs from random two-state starts
their meaning, since a two-state design cannot show an unknown.

1.2 Runs
--------

Each design view is run once in four states and once from each of three
random start states (seeds 11, 12 and 13), 24 runs in all. A run passes
only when the simulator exits 0, prints the bench's pass line and reports
no error. The design's own assertions stay active in every run. The
design views and their targets are listed below.

==================== ===================================== =====================================
Target               View                                  Cells
==================== ===================================== =====================================
reset-x-top          igb_top RTL                           behavioural models in ``tb/``
reset-x-port         igb_port RTL                          behavioural models in ``tb/``
reset-x-port-synth   ``build/igb_port/synth/igb_port.v``   models written from the kit's Liberty
reset-x-port-final   ``build/igb_port/final/igb_port.v``   models written from the kit's Liberty
reset-x-top-synth    ``build/igb_top/synth/igb_top.v``     models written from the kit's Liberty
reset-x-top-final    ``build/igb_top/final/igb_top.v``     models written from the kit's Liberty
==================== ===================================== =====================================

The kit's Verilog cell models load in the simulator, but they cover the RVT
cells alone, and the netlists also use LVT cells. ``tests/reset_x/liberty_models.py``
therefore writes a zero-delay model of every cell that a netlist uses from
the functions, flip-flop groups and clock gate type in the slow-corner
Liberty. Fill and tap cells become empty modules. The macros take the
behavioural models in ``tb/macros/``. The top's netlists hold each
partition as a black box, which the partition's final netlist fills. The
routed top's netlist carries its clock tree, scan muxes, port buffers and
hold and repair buffers.

1.3 Limits
----------

The check covers the reset of both levels from an unknown or random state,
with all resets released together. It does not cover a reset asserted in
mid-traffic, one reset alone, or resets released in turn. Those cases are
run by the self-checking testbench. Data outputs are checked only while
their valid is 1, which with idle inputs is never. The netlist runs have no
delays, so they show logic that fails to reset but nothing about timing.

1.4 Seen to fail
----------------

Each fault below was planted in a copy under ``build/checks/fail/`` and run
through the same make target with its source list or netlist overridden.

================================= ============================================ ========================================
Fault                             Target                                       Result
================================= ============================================ ========================================
fab_tx_kind without reset, loaded reset-x-top                                  four-state run fails, fab_tx_kind unknown
only with a valid flit                                                         in core cycle 0 after release
read_q of igb_port_regs without   reset-x-port                                 four-state run fails, cfg_rvalid unknown
reset, loaded only with cfg_valid                                              in cycle 2, and seeds 11 and 12 fail with
                                                                               cfg_rvalid at 1 without an access
cfg_rvalid flop of the            reset-x-port-synth                           all four runs fail
synthesized netlist fed from its
own output
fab_tx_valid flop of the top's    reset-x-top-synth                            all four runs fail
synthesized netlist fed from its
own output
fab_tx_valid scan flop of the     reset-x-top-final                            all four runs fail: fab_tx_valid unknown
routed top's netlist fed from its                                              in the four-state run, at 1 without
own output (QN)                                                                traffic from seeds 11, 12 and 13
netlist cut off in mid-file       reset-x-port-synth                           all four runs fail on the simulator's
                                                                               error
netlist path that does not exist  reset-x-port-final                           fails on the missing input
================================= ============================================ ========================================

2 Scan shift simulation
=======================

2.1 Method
----------

The scan shift simulation shifts a pattern through every chain of a
netlist and checks that each scan output returns it after the chain's
length. ``make scan-shift-port`` runs it on the partition's stitched
netlist and on its final netlist. ``make scan-shift-top`` runs it on all 88
chains of the top's final netlist, with the partition's final netlist in
place of each partition, so that chains 0 to 63 also pass through the
top's wiring. Logs and generated benches are written to
``build/checks/scan_shift/``.

``tests/scan_shift/scan_shift_bench.py`` traces each chain in the netlist
from scan_in to scan_out through the SI and QN pins of the SDFH flops and
through buffers and inverters. A chain that enters a partition continues at
the partition's scan_out of the same bit, with the length of the
partition's own chain. The tracer counts the flops and the inversions, and
it fails a chain that forks, stops, loops or ends at another chain's output.
Every SDFH flop of the level must lie on a traced chain, and every traced
length must equal the flop count that the stitch stage's ``chains.rpt``
gives for that chain. The script then writes a testbench for the netlist's
ports with the traced lengths and polarities.

The simulation runs in four states with scan_en at 1, the partition's
core_clk and rx_clk (at the top, scan_clk with scan_mode at 1) driven by one
10 ns clock, and all other inputs at known values. Each chain is given 128
bits: 64 bits of 0011, which carry both 0-to-1 and 1-to-0 transitions, a
walking one in 32 bits, and a walking zero in 32 bits, each placed by chain
number. Every flop starts unknown, so the first compared bit shows whether
the length is exact. A chain passes when all 128 bits return at its traced
length with its traced polarity. The netlist and chain report of each
target are given below.

======================== ====================================== ======================================
Target                   Netlist                                Chain report
======================== ====================================== ======================================
scan-shift-port-stitch   ``build/igb_port/stitch/igb_port.v``   ``build/igb_port/stitch/chains.rpt``
scan-shift-port-final    ``build/igb_port/final/igb_port.v``    ``build/igb_port/final/chains.rpt``
scan-shift-top           ``build/igb_top/final/igb_top.v``      ``build/igb_top/stitch/chains.rpt``
======================== ====================================== ======================================

The top's chain report lists its own chains 64 to 87. Chains 0 to 63 are
held to the partition's report through the partition's traced lengths.

2.2 Synchronizer first stages
-----------------------------

In shift mode scan_clk reaches a partition's rx and core clock pins through
different trees, so the top's flat timing misses hold at the first stages
of the partition's synchronizers (section 4.2). During shift every scan
flop takes SI, so the value at such a D pin is never captured. The
scan-shift-port-final and scan-shift-top targets therefore force X on the
D pin of every synchronizer first stage from time 0 to the end of the
shift. A target passes only when every chain still returns all 128 bits
and every forced pin still reads X at the end of the run. A pattern that
matches no scan flop fails the target, so a renamed flop cannot pass
unforced.

The patterns are matched against the instance path of each SDFH flop of
the level and of its partitions (for example
``u_port0/u_sync_rd_gray.stage1[3]$_DFF_P_``). As in the timer's patterns,
``*`` and ``?`` do not cross a ``/`` and brackets are literal. The
partition is forced by ``SCAN_FORCE_X_PORT`` and the top by
``SCAN_FORCE_X``, which by default applies the same pattern under every
``u_port`` instance.

============== ================================ ================================
Target         Variable and default             Matched flops
============== ================================ ================================
partition      ``SCAN_FORCE_X_PORT``            47 of 6,969
               ``u_sync_*.stage1*``
top            ``SCAN_FORCE_X``                 188 of 40,216 (12,340 in the
               ``u_port*/u_sync_*.stage1*``     top, 6,969 in each partition)
============== ================================ ================================

The forced flops are the first stages of the four synchronizers of each
partition, counted below.

================== ========== ============= ==========
Synchronizer       Clock      Per partition At the top
================== ========== ============= ==========
u_sync_core_up     rx_clk     1             4
u_sync_rd_gray     rx_clk     7             28
u_sync_wr_gray     core_clk   7             28
u_sync_drop_gray   core_clk   32            128
Total                         47            188
================== ========== ============= ==========

The top has no data synchronizer of its own. The reset synchronizers of
both levels (u_core_reset_sync at the top, u_rx_reset, u_rx_core_reset,
u_core_reset and u_core_rx_reset in the partition) are DFFASRHQNx1 flops
with D tied high, off the chains, and are not forced. No flop in either
netlist is named in the form ``u_sync_*/stage1*``, so that form matches
nothing and was not proved.

Both targets were run with ``CHECKS_DIR=build/checks_dev`` on the final
netlists present at the time, with the results below. The time is the
whole target's, cell models included.

====================== ============= =================== ======= ========
Target                 Forced D pins Result              Time    Logs
====================== ============= =================== ======= ========
scan-shift-port-final  47            16 chains passed    6 s     ``build/checks_dev/scan_shift/port_final.*``
scan-shift-top         188           88 chains passed    20 s    ``build/checks_dev/scan_shift/top.*``
====================== ============= =================== ======= ========

These two passes are the proof for the shift mode hold exception on the
synchronizer first stages' D pins in the top's flat timing. The proved pin
pattern is ``u_port*/u_sync_*.stage1*/D`` (188 pins), or its partition
form ``u_sync_*.stage1*/D`` (47 pins). The exception holds in shift mode
only, where scan_en is 1. It covers neither SI nor SE, nor the second
stages, and it must be proved again by these targets whenever either final
netlist changes.

2.3 Limits
----------

The simulation has no delays, so shift timing and hold on the chain wires
are left to the sign-off timing in shift mode. Capture is not simulated.
The forcing proof rests on the four-state cell models written from the
kit's Liberty functions, in which SE at 1 selects SI even when D is X. It
holds only for the netlists it was run on.

2.4 Seen to fail
----------------

Each fault below was planted in a copy of the stitched partition netlist,
or of the stitched top in the last case, under ``build/checks/fail/``.

=============================================== ==========================================================
Fault                                           Result
=============================================== ==========================================================
SI of flop 150 of chain 0 and of flop 300 of    Tracing finds chain 0 ending at scan_out[2] and chain 2
chain 2 exchanged                               at scan_out[0]. Both chains fail.
SI of flop 200 of chain 5 left open             Tracing stops after 200 flops and finds 6,661 of 6,893
                                                flops on chains. Chain 5 fails.
SE of flop 100 of chain 7 tied to 0             Tracing passes. The simulation fails chain 7 on all 128 bits.
chains report path that does not exist          The target fails on the missing input.
scan_in bits 14 and 15 exchanged at the top's   Tracing finds chain 14 ending at scan_out[15] and chain 15
port 0 instance                                 at scan_out[14]. Both chains fail.
=============================================== ==========================================================

The forcing was seen to fail on the final netlists with the inputs below,
each run under its own folder of ``build/checks_dev/``. The SI runs force X
on the SI pin of u_sync_core_up.sync_out, which is fed by the QN of
u_sync_core_up.stage1, as a captured X at that first stage would be. These
are manual tests and are not part of the default run.

==================================== ==============================================================
Input                                Result
==================================== ==============================================================
SI forced in the partition           The simulation fails chain 0 (445 flops) on all 128 bits,
                                     the first read as x, and the target fails.
SI forced in u_port2 at the top      The simulation fails chain 32, the first chain of u_port2,
                                     on all 128 bits, and the target fails.
partition pattern matching nothing   The generator finds 0 flops for ``u_sync_*/stage1*``. The
                                     chains pass and the target fails.
top pattern matching nothing         The generator finds 0 flops for ``u_port*/u_sync_*/stage1*``
                                     added to the default. The chains pass and the target fails.
D force released at 100 ns           In a copy of the partition's bench that releases the force
                                     on u_sync_core_up.stage1 D, the end check finds a forced pin
                                     that does not read X, and the run fails although every chain
                                     passed.
==================================== ==============================================================

The first four are run as follows.

.. code-block:: sh

   make scan-shift-port-final CHECKS_DIR=build/checks_dev/fail_si_port \
     SCAN_FORCE_X_SI='u_sync_core_up.sync_out*'
   make scan-shift-top CHECKS_DIR=build/checks_dev/fail_si_top \
     SCAN_FORCE_X_SI='u_port2/u_sync_core_up.sync_out*'
   make scan-shift-port-final CHECKS_DIR=build/checks_dev/fail_none_port \
     SCAN_FORCE_X_PORT='u_sync_*/stage1*'
   make scan-shift-top CHECKS_DIR=build/checks_dev/fail_none_top \
     SCAN_FORCE_X='u_port*/u_sync_*.stage1* u_port*/u_sync_*/stage1*'

3 Results
=========

The results of the last runs on the current build are given below.

========================= ======================================= ========
Target                    Result                                  Time
========================= ======================================= ========
reset-x                   24 runs passed                          63 s
scan-shift-port           16 chains passed in each netlist, 47    11 s
                          D pins at X in the final netlist
scan-shift-top            88 chains passed, 188 D pins at X       20 s
========================= ======================================= ========

4 Flat timing across the hierarchy
==================================

4.1 Method
----------

Sign-off times the top with the partition's Liberty view, so a path that
runs through a partition's cells and the top's wiring is never timed whole.
``make flat-timing`` times the flat design in each mode, with the top's
final netlist linked to the partition's final netlist for u_port0 to
u_port3. It runs one session a mode, with SS and FF as two corners of that
session, and fails when any mode fails. Reports are written to
``build/flat/``.

Each session reads the kit's Liberty at both corners and the Liberty of
every SRAM macro, then the two netlists. The partition's final SPEF is read
once for every copy, at the copy's instance path. The top's SPEF is that of
its final stage. The top's constraints for the mode are read after the
parasitics, with the clock tree marked as built and all clocks propagated,
so that the port delays refer to the routed clock arrivals. The top's SPEF
is then read again, because a load set by the SDC is timed wrongly until
it is. The kit has one set of extraction rules, so both corners use the
same parasitics.

The top's constraints leave the crossings between core_clk and each rx
clock to the partition, whose constraints bound them to one core period
with no hold check. The same bound is set in the functional mode for each
rx clock against core_clk. The shift mode has one clock and needs no such
rule. The partition's FIFO macros are derated by 10% both ways, as in the
partition's constraints, because the top's constraints name only the top's
macros.

A session fails when any of the following holds:

- an input file is missing, or the session stops on an error
- a cell other than a fill or tap cell has no Liberty
- a name in the SDC matches nothing
- a driver with loads has no parasitics (tie cells excepted)
- setup or hold slack is negative at either corner
- no path crosses a partition boundary

The report gives the inputs, the worst setup and hold slack with their
totals and failing endpoint counts, and the ten worst setup and hold paths
through the pins of any partition copy at each corner. The levels of each
such path are named in order (for example ``top > u_port3``). The full
worst path and the full worst boundary path of each corner are written
beside the report (``flat_MODE.rpt.paths``).

An earlier top database can be timed with ``FLAT_TOP_STAGE`` set to its
stage (for example ``cts``). Where that stage has no SPEF and netlist of
its own, both are written from its database into ``build/flat/STAGE/``.
A routed database is extracted with the kit's rules, and a placed one is
given the placement estimate, which the report names as its source.

4.2 Results
-----------

The figures below were taken on the top's final netlist and SPEF, with the
partition's final netlist and SPEF in each copy. The two modes took 45 s
together at three threads.

====== ====== ========== ========== ======== ========== ========== ========
Mode   Corner Setup ps   TNS ps     Failing  Hold ps    Hold TNS   Failing
====== ====== ========== ========== ======== ========== ========== ========
func   SS     -192.1     -11562.7   294      +25.8      0.0        0
func   FF     +142.3     0.0        0        +5.7       0.0        0
shift  SS     +466.1     0.0        0        -139.4     -3408.2    32
shift  FF     +722.7     0.0        0        -44.7      -848.3     32
====== ====== ========== ========== ======== ========== ========== ========

The worst setup and hold slack of the functional mode equal those of the
top's own final report, so those paths lie within the top. Every failing
endpoint of the shift mode lies inside a partition. The worst paths
across a boundary are listed below.

====== ====== ========= ==============================================================================
Mode   Corner Slack ps  Path
====== ====== ========= ==============================================================================
func   SS     -75.2     ``u_config.operation[4]`` to ``u_port3/u_regs.class_map[3]`` (setup)
func   SS     +41.5     ``scan_in[60]`` to a scan flop of u_port3 (hold)
func   FF     +16.1     ``scan_in[61]`` to a scan flop of u_port3 (hold)
shift  SS     +47.6     ``scan_in[60]`` to a scan flop of u_port3 (hold)
shift  FF     +15.5     ``scan_in[61]`` to a scan flop of u_port3 (hold)
====== ====== ========= ==============================================================================

The register bus path from ``u_config.operation[4]`` into class_map misses
setup in u_port3 and in u_port2 (-57.5 ps). The worst hold path of the
shift mode lies inside u_port0, from ``core_up`` to
``u_sync_core_up.stage1``, and the other failing endpoints are the first
stages of the core to rx synchronizers, eight in each copy. In that mode scan_clk reaches the rx clock
muxes through three buffers that repair put on the scan_clk net
(rebuffer47, rebuffer43 and rebuffer9545), about 300 ps behind the core_clk
mux. The rx registers of every partition are then clocked that much later
than its core registers, and the paths from core to rx miss hold.
Neither level's own timing can see this, because the path starts and ends
in the partition while the delay lies in the top.

4.3 Limits
----------

SS and FF take the same parasitics, since the kit has one set of rules.
The top's final SPEF was extracted with connection faults allowed. The same
extraction of the top's route stage database, run by this check, stopped on
469 such faults, so the top's figures rest on a layout that is not clean.
Derates are the SDC's 5% (10% on the SRAM macros), and crosstalk is not
timed. Only the ten worst boundary paths of each copy are searched at each
corner. The crossings between rx and core clocks and the FIFO macros'
derate are set in the session, not read from the partition's own
constraints, so a change there must be made in both places.

4.4 Seen to fail
----------------

Each input below made the target fail.

=============================================== ==========================================================
Input                                           Result
=============================================== ==========================================================
copy of the top's shift SDC with scan_period    Setup at SS falls from +466.1 ps to -81.0 ps on 12
cut from 10 ns to 1 ns                          endpoints, and the mode fails on it.
partition SPEF path that does not exist         The target fails on the missing input.
the top's route stage, FLAT_TOP_STAGE=route     Extraction stops on 469 faults of the layout, and the
                                                target fails.
=============================================== ==========================================================

5 Skew schedule
===============

5.1 Method
----------

``make skew-schedule`` measures every scheduled group, insertion delay and
skew of both levels at SS and FF, writes ``doc/skew_schedule.rst`` and fails
when a target is missed. The groups, their reasons and their targets are
those of *Specification*, sections 5.3 and 5.4. Each group's achieved offset
must lie within 20 ps of its target at each corner.

The partition's figures are those of scripts/clock_report.tcl on the
partition's final database and SPEF at each corner, with the partition's
clock limits. The flow's own reports are taken where they are newer than
the final database, and the script is run again where they are not. The
top's group and the figures through the hierarchy are measured on the flat
design of section 4, one session a corner, with the functional constraints
and propagated clocks. A group's offset is the mean latest rising clock
arrival at its clock pins less the mean arrival at the clock pins of its
own level's registers. The top's group is measured against the top's own
registers, and no pin of a group may stand more than 150 ps from that mean.
The checks are listed below.

============================================ =========== ==================================
Figure                                       Limit       Measured on
============================================ =========== ==================================
port_macros offset, SS and FF                -80, -45 ps partition (clock report)
top_macros offset, SS and FF                 -80, -45 ps flat design
core_clk insertion inside the partition      215 ps      partition (clock report)
rx_clk insertion inside the partition        250 ps      partition (clock report)
core_clk to each partition's pin             380 ps      flat design
rx_clk_N to its partition's pin              100 ps      flat design
core_clk insertion at partition flops        595 ps      flat design
rx_clk_N insertion at partition flops        350 ps      flat design
skew of each clock inside the partition      80 ps       partition (clock report)
skew of each clock through the hierarchy     100 ps      flat design, top and all copies
============================================ =========== ==================================

Arrivals at the flops include the 5% late derate, as in the clock report.
The top has no tree until its clock tree stage, which the session detects by
the tree builder's buffers. The top's group then counts as missed.

The flat session also counts every pin that the timing libraries mark as a
clock pin, by the kind of its cell. Each must belong to a register, a clock
gate, a macro of the top's group or a FIFO macro of a partition copy. The
schedule fails on a sink of any other kind, on a register that no clock's
figures include, on a top macro or macro clock pin that its group leaves
out, on a partition copy whose macro clock pins differ in number from those
of the partition's clock report, and on a copy without core_clk or with
other than one rx clock. Each flat report is written under a temporary name
and renamed at the end of its session, so a session that stops midway
leaves no report, and the last step fails on the missing file. The
document names the runs that built the layouts (``PORT_RUN`` and
``TOP_RUN`` of the make include).

5.2 Results
-----------

On the final layouts of runs port_route_02 and top_route_09 the schedule
missed the top's group at both corners and met every other figure, as
below. The full tables are in *Skew schedule*. The run took 39 s at three
threads.

========================================== ========== ========== ==========
Figure                                     Target     SS         FF
========================================== ========== ========== ==========
top_macros offset                          -80, -45   -46.8 ps   -22.8 ps
port_macros offset                         -80, -45   -73.5 ps   -43.7 ps
core_clk insertion at partition flops      595 ps     445.2 ps   271.4 ps
rx_clk_N insertion at partition flops      350 ps     238.0 ps   136.5 ps
core_clk skew through the hierarchy        100 ps     73.2 ps    59.4 ps
core_clk skew inside the partition         80 ps      12.4 ps    12.3 ps
========================================== ========== ========== ==========

The top's macro clock pins arrive about 46 ps ahead of the top's registers
at SS, where 80 ps is scheduled. The tree stage had placed them 84 ps
ahead on its own estimate, and the routed branch came later (run
top_route_09). Every clock sink of the flat design was accounted for:
38,954 registers, 336 clock gates, the 22 clock pins of the top's 21
macros and the 8 FIFO macro clock pins of each partition copy, with no
sink of another kind.

5.3 Limits
----------

Skew is the spread of latest arrivals at register clock pins, without
common path pessimism removal. The top's group is held to the top's own
registers, not to the partitions' flops, which the skew through the
hierarchy ties to them. The partition's group is measured once on its own
layout and applies to every copy. Only the functional mode is measured.
The shift mode's single scan clock is not held to a skew figure, because
each chain keeps to one clock domain, and its hold across domains is left
to the flat timing of section 4. Clock gates are counted but their
arrivals are not measured.

5.4 Seen to fail
----------------

The present layouts fail on the top's group, as shown in section 5.2. Each
case below also failed. The first two used a copy of scripts/skew_schedule.tcl
with one target tightened and wrote their documents into
``build/flat/fail/``. The others wrote theirs into
``build/reports_dev/fail/``.

=============================================== ==========================================================
Input                                           Result
=============================================== ==========================================================
top_macros agreement 5 ps in place of 20 ps,    The schedule, which passed with the real target, missed
on the top's clock tree database                top_macros at SS (-89.7 ps) and FF (-51.5 ps).
rx_clk insertion through the hierarchy 200 ps   All four rx clocks missed at SS (237.3 to 238.0 ps).
in place of 350 ps, on the final layouts
copy of the partition's clock limits with the   core_clk skew inside the partition missed at SS (12.4 ps)
skew limit at 10 ps, given as                   and FF (12.3 ps), beside the top's group.
``SKEW_PORT_LIMITS``
copy of the SS flat report without the clock    The coverage missed 20 of 21 top macros and 21 of 22 top
pin of ``u_desc_queue.u_store.u_macro/rclk``,   macro clock pins at SS. The last step was run alone on the
its macro count lowered to 20                   copied reports.
=============================================== ==========================================================

With the unchanged script on the top's placed database, which has no clock
tree, the schedule failed with top_macros missed at both corners as not
measurable, among 14 misses.

6 Hold buffer area and cell breakdown
=====================================

6.1 Method
----------

``make hold-buffers`` gives the share of each level's cell area that hold
repair added, writes ``doc/hold_buffers.rst`` and fails when a share reaches
its limit, 8% in the partition (its clock limits file) and 10% at the top.
It first runs ``make cell-breakdown``, which sorts every cell of each
level's final database into one class and writes
``build/cells/LEVEL.cells.rpt``, with the class of each cell beside it.
Cell area is the area of every standard cell but fill and tap cells, and
leaves out the macros and, at the top, the partitions.

The database keeps no mark of the repair step that made a cell. It does
keep a source on every instance: cells made by a repair, the tree builder,
port buffering or tie insertion carry TIMING, while netlist cells and the
cells that the flow's own scripts create carry none. The cells of a step
are therefore found by comparing databases of the same level. The
floorplan database holds the synthesized netlist as linked, and the
stitched database is the last before hold repair, which runs only once the
clock tree is built. The script reads the instance names of both, and
fails when the floorplan database holds a cell of TIMING source or when the
stitched database already holds a cell of the final clock tree, since
either would be the wrong reference. The first rule below that holds gives
a cell its class.

=============================== ================================================================
Class                           Rule
=============================== ================================================================
logic from synthesis            held by the floorplan database
tie cells                       LEF class TIEHIGH or TIELOW
clock tree                      drives a net of clock type
hold buffers                    absent from the stitched database, source TIMING, a buffer or
                                delay cell by its Liberty function
scan distribution               buffer or inverter from scan_en, scan_mode or a scan_in port to
                                the first netlist cell, or back from a scan_out port
port buffers                    first buffer or inverter behind any other port, passing hold
                                buffers
repair buffers and inverters    any other buffer or inverter
logic rebuilt by setup repair   any other cell of source TIMING
other                           none of the above
=============================== ================================================================

Setup repair buffers that the clock tree, route and ECO stages add meet
the hold rule too, so the hold figure is an upper bound. The count was
compared once with the name that hold repair gives its cells. All 6,023
hold buffers of the top carry it, as many as the hold repairs of the
clock tree stage (3,751) and the ECO (2,272) report in their logs. In the
partition 3,367 of the 3,418 carry it, and the other 51 are setup repair
buffers of the clock tree stage. Cells that stood before hold repair and
that it changed into delay cells (the top's HB cells, which the flow
allows only while hold is repaired) keep their class and are listed beside
the share.

6.2 Results
-----------

On the final layouts of runs port_route_02 and top_route_09 both levels
met their limit, as below. The whole target took 3 s. The full breakdown
is given in *Specification*, section 10.1.

========= ========== ============ ========== ========== ======== ========
Level     Cells      Cell area    Hold cells Hold area  Share    Limit
========= ========== ============ ========== ========== ======== ========
igb_port  23,562     4,262.9 um2  3,418      261.0 um2  6.12%    8%
igb_top   58,900     8,547.6 um2  6,023      466.1 um2  5.45%    10%
========= ========== ============ ========== ========== ======== ========

The flow's own stage report, which counts cells by the hold repair's
name, gave 6.01% for the partition and the same 5.45% for the top. At the
top, hold repair also changed 1,070 port buffers into delay cells
(72.3 um2), which would make the share 6.30%.

6.3 Limits
----------

Buffers of setup repair in the stages that repair hold are counted as hold
buffers. The area of cells that hold repair sized rather than inserted is
not counted. The partition is counted once on its own layout and stands
for each copy. A cell's class rests on the floorplan and stitched
databases of the same run, so a final database from another run fails or
miscounts, and the three databases must be rebuilt together.

6.4 Seen to fail
----------------

Each input below made the target fail. The outputs were written into
``build/reports_dev/fail/``.

=============================================== ==========================================================
Input                                           Result
=============================================== ==========================================================
copy of the partition's clock limits with the   The partition missed at 6.12% against 1.0%, and the
hold limit at 1%, given as ``HOLD_PORT_LIMITS`` document marked it missed.
the partition's clock tree database in place    The count stopped: it holds 362 clock tree cells, so it is
of its stitched database                        not the stitched database.
the partition's placed database in place of its The count stopped: it holds input1, which a repair made,
floorplan database                              so it is not the floorplan.
stitched database path that does not exist      The target fails on the missing input.
=============================================== ==========================================================

7 Clock gates
=============

7.1 Method
----------

Release 1.1 gates every SRAM clock pin by the macro's own enable and some
wide data registers by their loads (*Specification*, section 5.5). A gate
that lost its enable changes power alone: a closed SRAM or register holds,
so no output shows it. Two checks cover the gates.

``make gating-compare`` runs release 1.0 (commit 1a5f860, taken from git
and renamed) beside the present RTL in one simulation on the same random
stimulus, and compares every port of both tops and of their partitions each
cycle, every SRAM access with its address and data, and every SRAM word at
the end (tests/gating_compare, where its method and stimulus are given).
It runs three seeds of about 20,000 core cycles each, in about 10 s, in
``make ci`` and among the own checks of releases 1.1 to 1.4. Release
1.5's own checks leave it out, since its change to the ingress, the write
scheduler and the payload cannot run in step with release 1.0 (the reason
is given in flow/relayout.mk).

The sign-off configuration of the top adds an extra bench: the locked
testbench with tests/gate_checks/igb_clock_gate_check.sv bound into every
igb_clock_gate and every SRAM model. Each gate's latch is mirrored from the
wrapper's ports, and an edge that passes while the gate is closed fails the
run. An SRAM clock pin that rises with its own enable low fails the run
too. The extra bench runs the workload, reset_core and collide tests and
counts in the sign-off's coverage and mutant checks.

7.2 Results
-----------

Both checks pass on the present RTL. The comparison saw, at seed 3, 20,758
core cycles with 139,988 writes and 139,604 reads of the rx FIFO macros,
48,526 and 28,824 of the payload banks, 1,952 and 1,664 of the header store
and 1,110 and 430 of the descriptor queue, and every port equal. The
sign-off's mutant check of the top, with the extra bench, caught 26 of 30
mutants (86.7%) and 17 of 20 in control logic (85.0%) (run so_top_mut); by
the locked bench alone it caught 25 of 30 (83.3%), the figure that binds at
a release.

7.3 Limits
----------

The comparison does not cover the shift mode, netlists, timing or a random
start state. The extra bench does not count at a release: there the locked
bench alone is judged, and it cannot see a gate held open. The survivor of
the top's draw that the locked bench misses is the test pin of one rx FIFO
write gate stuck at 1. The sign-off's proof that a mutant changes no
output stopped within its CPU limit of 20 s without an answer, and its
analysis of the kinds that it sets aside ended at once with a
counter-example, so the mutant stays a survivor (run mutants_01, section
8). Section 8 proves it equivalent by the project's own means.

7.4 Seen to fail
----------------

Each broken copy below was made in a build folder and made its check fail.

=============================================== ==========================================================
Input                                           Result
=============================================== ==========================================================
a payload gate enabled by bank_write in place   gating-compare: the access logs differ at cycle 319
of bank_enable
pair_write_data's gate enabled by 0             gating-compare: a payload write with all-zero data at
                                                cycle 127
the rx FIFO read gates enabled by 1             gating-compare: a gated rclk rose with ren_in low at
                                                cycle 102
data1's gate enabled by 0                       gating-compare: lnk_status of partition 1 partly unknown
                                                at cycle 249
one rx FIFO write gate enabled by wr_en or 1    extra bench, workload: 5,278 errors, the first that
                                                u_port0's macro 3 was clocked with its enable low
igb_clock_gate with SE tied high                extra bench, workload: a gate passed an edge while
                                                closed, and its macro was clocked with its enable low
=============================================== ==========================================================

8 Survivor proof
================

8.1 Method
----------

``make survivor-proof`` (tests/survivor_proof, where its method is given)
proves that the top's surviving mutant of section 7.3, the test pin of
``u_port1.u_fifo.g_ram[3].u_write_gate.u_icg`` tied high, changes no
output of the rx FIFO under any inputs, and that the same tie on the gate
of sideband entry 5, whose flops have no enable of their own, does. The
first is equivalent because the gate's enable is its macro's own write
enable: the edges that the gate adds find the write enable low. Each proof
takes the rx FIFO as written against a synthesized copy with the tie, from
the first frame, with both clocks free and scan_en free, and with the
kit's clock gate taken as the enable of the flops behind it.

8.2 Results
-----------

On the present RTL the survivor copy is equivalent (7 s) and the sideband
copy is not (23 s), as awaited. The check stands in for the sign-off's
replacement of a mutant by proof, which did not end on the top: the
sign-off's own verdict on the item is unchanged, and the README lists it.
In release 1.2 the same mutant, drawn as number 14, survives the top's
release run (run release_04). The ECO's patch leaves the sources of the
proof unchanged, and the check passed on that run's checkout (6 s and
25 s).

8.3 Attempts on the survivor
----------------------------

=============================================== ==========================================================
Attempt                                         Result
=============================================== ==========================================================
extra bench with checks bound into every clock  caught (igb_tb, test workload); counts in ordinary runs
gate and SRAM (section 7.1)                     (86.7%), not at a release, by the sign-off's rule
patience 20 in a scratch copy of the top's      the proof's CPU limit stayed at 20 s and the set-aside
configuration, without the extra bench (run     analysis's at 43 s: the setting does not reach them, and
mutants_01, stopped when its proofs began)      the run was stopped
own equivalence proof (this section)            equivalent: no bench that sees only the ports can catch it
=============================================== ==========================================================

8.4 Seen to fail
----------------

With the macro write enable of the rx FIFO tied high in a copy outside the
checkout, so that the gate is the only write enable, the survivor copy came
out not equivalent and ``make survivor-proof`` failed.

9 Service tag ECO proofs
========================

9.1 Method
----------

The ECO of release 1.2 is proved at each level in three ways. ``make
eco-equiv-port`` and ``make eco-equiv-top`` take the ECO'd routed netlist
against the patched RTL in mode replace, as the release's own proofs do,
on the libraries of all three flavours. ``make eco-pair`` takes the same
netlist against the patched RTL's synthesized netlist register by
register, the registers paired by name. ``make eco-equiv-fails`` runs the
register-by-register proof against release 1.1's synthesized netlist. It
passes only when the proof ends not equivalent and every differing point
is a register that the tag decode feeds: ``u_frame.cur_*`` and
``u_link.st_class``, ``st_trim`` and ``st_config`` in the partition, and
``u_admission.config_fields`` at the top.

9.2 Results
-----------

The table gives the results of the working checkout's ECO'd layouts
(runs port_eco_01 and top_eco_01).

========================================== ============== ================================
Proof                                      Partition      Top
========================================== ============== ================================
ECO'd netlist, patched RTL, replace        equivalent     equivalent
ECO'd netlist, patched synthesis, paired   equivalent     equivalent
ECO'd netlist, release 1.1 synthesis,      not equivalent not equivalent, 16 points, all
paired                                     16 points, all ``config_fields``
                                           fed by the
                                           decode
ECO'd netlist, release 1.1 RTL, replace    no answer      not run
                                           (1,500 s
                                           budget)
========================================== ============== ================================

The proof in mode replace against release 1.1's RTL, which is the
release's own proof with the RTL swapped, ended without an answer when its
1,500 s budget ran out. Its diagnosis named the new decode's cells as the
suspects, but no answer is not a failure shown, so the change is shown by
the register-by-register proof, which decides in seconds.

9.3 Limits
----------

The register-by-register proofs compare next-state functions with the
registers paired by name. They rest on synthesis keeping every register's
name, which the synthesis script asks for. The partitions are black boxes
in the top's proofs, and each is proved at its own level.

9.4 Seen to fail
----------------

``make eco-equiv-fails`` failed with the release 1.1 routed partition in
place of the ECO'd one (equivalent, exit 0 against the awaited 1), and
with the list of fed registers cut to ``u_frame.cur_*`` (the fifteen
``u_link.st_*`` points then counted as not fed by the decode).

10 Floorplan checks on routed layouts
=====================================

The floorplan checks (``scripts/check_floorplan.tcl``,
``scripts/check_top_floorplan.tcl``) were written for placed layouts, and
both stopped at their layer item on any routed DEF, which they had never
been given. For the ECO'd layouts they now trace every routed wire with
the database's wire decoder, vias included, and the partition's check
leaves fill out of the utilization and requires, on a stitched layout,
that no scan flop keeps its tie. On a placed layout these items give what
they gave before. The ECO'd partition's utilization without fill is 63.9%
against its 65% ceiling (taps counted).

Both were seen to fail: the partition's on a copy of its ECO'd DEF with
one M5 segment lifted to M7 and one flop's SI moved to a tie net (``FAIL
layers: 1 nets above M6``, ``FAIL scan.chains: 1 of 6969 scan flops still
tied after stitching``), and the top's on a copy with one M5 segment
lifted to M8 (``FAIL routing.signal: 1 of 65879 routed signal nets above
M7``).

11 Spare cell checks
====================

11.1 Method
-----------

``scripts/check_spares.py`` reads each spare'd DEF beside release 1.2's,
the cell and macro LEFs and the plan (``flow/spare/settings.tcl``, read
through tclsh), and judges six items: the count and area of each kind
against the plan, every spare input but the flop's clock on its own
cluster's tie net with nothing else there, every spare output open, the
largest distance along x plus y from any logic cell to a spare of each
kind (from any flip-flop to a spare flop) within the plan's radius, each
spare flop on a leaf that clocks flip-flops alone, in the domain and gate
that most registers within the radius share and within the radius of the
leaf's nearest pin, with D, SE and SI tied and QN open, and every spare
placed outside the macros and partitions grown by their halo. An input
that can't be read fails every item. The scan shift check takes the
spare flops as flops that must lie on no chain (``--off-chain``). With
the spares the partition's utilization without fill is 64.4% against its
ceiling of 65%, taps counted.

``flow/spare/use_trial.tcl`` (``make spare-trial``) joins every spare of
the chosen clusters as a fix would, in a scratch session, routes the new
and cut nets and fails on any marker, unrouted net or changed cell.

11.2 Results
------------

The results on runs port_spare_01 and top_spare_01 are given below.

=================================== ======================= =======================
Item                                igb_port                igb_top
=================================== ======================= =======================
count and area                      334 cells, 36.450 um2   893 cells, 95.864 um2
tie nets                            612 inputs on 26 nets   1,629 inputs on 70 nets
open outputs                        308                     823
largest distance, radius            24.35 um, 27 um         37.58 um, 45 um
spare flops, behind a gate          22, 4                   53, 33
farthest leaf pin                   15.93 um                24.14 um
scan flops off the chains           22, none on a chain     53, none on a chain
trial, one cluster                  not run                 passed (spare_51)
trial, focus clusters               passed                  failed, 2,266 markers
trial, all clusters                 passed (334 nets)       not run
=================================== ======================= =======================

Each spare'd netlist is equivalent to the patched RTL (mode replace, with
scan_en held at 0).

11.3 Seen to fail
-----------------

The spare check failed on three altered copies of the partition's DEF
(``make spare-check-fails``): with cluster spare_05 removed (count and
reach), with one spare input off its tie net (tie nets), and with one
spare output on a net (open outputs). Item 5 failed on the partition's
layout from before the flops took their registers' domains (spare_02,
spare_05 and spare_08 on another domain than most registers near them).
The scan shift check failed on both spare'd netlists before the spare
flops were kept off the chains (6,969 of 6,991 and 12,340 of 12,393 scan
flops on a chain). The trial failed at the top with the four focus
clusters, and on the partition with all 26 clusters in its first version,
which made its edits before it started the incremental route.

12 Checks of release 1.4
========================

12.1 Method
-----------

Release 1.4 changes the top's FIFO start pairs and its CREDIT_POOL write
as an ECO on release 1.3's spare'd top (*Guingamp-IGB release 1.4*). The
checks below cover what the ECO changes. ``make fix-checks`` runs them
with the checks of sections 1 to 11 pointed at the ECO'd top and the
spare'd partition, and ``make signoff-release-1.4`` runs it.

``make fix-equiv-top`` proves the ECO'd routed netlist equal to release
1.4's RTL (release 1.1's with ``eco/rtl.patch`` and ``eco/rtl_fix.patch``)
in mode replace, on the libraries of all three flavours, with the
synthesis of that RTL as hints. The ECO keeps each register whose reset
value changes, and synthesis names a register's cell kind, which holds
its reset value, after its RTL bit. In the proof's copy of the netlist
alone, tools/equiv/register_kinds.tcl gives each register whose kind
differs from the synthesis the synthesis's kind, and stops the proof
unless exactly 58 registers are renamed.

``make gating-compare`` compares the RTL against release 1.0 in lockstep
(section 7). The start pairs move every cell to another bank pair, so for
release 1.4 the release 1.0 copy takes the fixed RTL's FIFO control, grant
loop and configuration unit, after the check has shown each of those
three files equal in releases 1.0 and 1.3.

``make line-rate-sweep`` runs the bench's ``line_rate`` over random clock
combinations within 100 ppm and fails when any combination loses a frame
or cannot be judged (tests/line_rate_sweep; run rx_drop_01).

The spare check of section 11 runs on the ECO'd top against release
1.2's DEF as before, since the ECO takes no spare.

12.2 Results
------------

The results on the ECO'd top of run top_fix_01 are given below.

=================================== ===========================================
Check                               Result
=================================== ===========================================
``make fix-equiv-top``              equivalent, 58 registers renamed
``make gating-compare``, 3 seeds    every port, SRAM access and word equal;
                                    48,462 to 50,878 payload writes a seed
spare check of the ECO'd top        PASS, 893 spares and ties as in release 1.3
``make line-rate-sweep``, 40        fails: 3 of 40 combinations lose frames
combinations                        (8 in all), 19 of 40 with 600-byte frames
                                    and both thresholds at 511 (rx_drop_01)
=================================== ===========================================

12.3 Seen to fail
-----------------

The proof of the ECO'd top without the renaming ended without an answer
(no relation between the registers, 10,731 points undecided), and
register_kinds.tcl stopped it when told to expect 57. The lockstep
comparison without the taken units failed at core cycle 132 on the
accesses of payload pair 4, which release 1.0 writes five cycles later at
the same row with other data. The sweep failed on the RTL from before the
start pairs were spread (33 of 40 combinations, run rx_drop_01).

13 Checks of release 1.5
========================

13.1 Method
-----------

``make sim-line-cases`` runs the bench's three line rate runs over the
fixed clock lists of tests/line_rate_sweep/combinations.txt: ``line_rate``
at 20 banks with port 0 and with port 3 idle, and ``line_rate_short`` and
``line_rate_short_full`` at 16 banks. Each bank count is built in a folder
of its own, on a copy of the RTL whose top takes that count as its
default, and the build stops when the top has no such default. A case
fails when any of its runs loses a frame, fails another check, or cannot
be judged from its log.

Three assertions in the RTL guard the write register: the payload's, that
no cell is placed into a pair's register while it holds one and that a
held cell is written within two cycles, and the write scheduler's, that
each cell's registered pair is its FIFO's tail pair. They act in every
bench run in both simulators.

``make sim-line-drift`` runs the same cases, and sweeps of 40 random
combinations, on a copy of the bench at 1 fs (tests/line_rate_sweep/
drift_bench.py), so that each rx clock runs anywhere within 100 ppm and
the rx clocks drift against each other. Its fixed cases are the clocks of
the runs that lost frames on release 1.4, read as first edges and as first
rises, in tests/line_rate_sweep/drift.txt. The copy's build stops when a
line that it edits is not found as often as expected.

The own checks of release 1.4 run on the new top by ``make
relayout-checks``, with the spare check against the routed top before
the spare stage.

13.2 Results
------------

The results on release 1.5's sources are given below (runs rx_drop_02 and
rx_drift_01).

=================================== ===========================================
Check                               Result
=================================== ===========================================
``make sim-line-cases``             pass, 0 of 64 runs lose frames; on release
                                    1.4's RTL it fails 4 of 4 cases
``make line-rate-sweep``-style      320 combinations at 12, 16 and 20 banks,
sweeps, seed 1                      none lose a frame
``make sim-line-drift``             pass, 0 of 6 cases and 0 of 160 sweep
                                    runs lose frames; on release 1.4's RTL 5
                                    of 10 fail (run rx_drift_01)
RTL assertions                      none fired in any run
=================================== ===========================================

``make signoff`` on a fresh clone ran the 15 checks of ``make
relayout-checks`` on the new top and the power breakdown, and all 16
passed (run relayout_signoff_02).

13.3 Seen to fail
-----------------

The payload's first assertion fired at 221 ns of ``workload`` with the
scheduler's check of the held register taken out, its second with the
held pairs kept from the grant loop, and the scheduler's at 92 ns with the
pair taken from the tail before the cycle's placement. ``make
sim-line-cases`` stopped on an RTL copy whose top's bank default was not
on a line of its own, and failed on release 1.4's RTL. ``make
sim-line-drift`` stopped on a bench copy with an edited line missing or
found twice, and failed on release 1.4's RTL.
