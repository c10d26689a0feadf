..
   ==========================================================================
   checks.rst
   Reset and scan shift simulations of both levels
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
random start states (seeds 11, 12 and 13), 20 runs in all. A run passes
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
==================== ===================================== =====================================

The kit's Verilog cell models load in the simulator, but they cover the RVT
cells alone, and the netlists also use LVT cells. ``tests/reset_x/liberty_models.py``
therefore writes a zero-delay model of every cell that a netlist uses from
the functions, flip-flop groups and clock gate type in the slow-corner
Liberty. Fill and tap cells become empty modules. The macros take the
behavioural models in ``tb/macros/``. The top's netlist holds each
partition as a black box, which the partition's final netlist fills.

1.3 Limits
----------

The check covers the reset of both levels from an unknown or random state,
with all resets released together. It does not cover a reset asserted in
mid-traffic, one reset alone, or resets released in turn. Those cases are
run by the self-checking testbench. Data outputs are checked only while
their valid is 1, which with idle inputs is never. The netlist runs have no
delays, so they show logic that fails to reset but nothing about timing.
The top's routed netlist is not yet run.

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
chains of the top's stitched netlist, with the partition's final netlist in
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
scan-shift-top           ``build/igb_top/stitch/igb_top.v``     ``build/igb_top/stitch/chains.rpt``
======================== ====================================== ======================================

2.2 Limits
----------

The simulation has no delays, so shift timing and hold on the chain wires
are left to the sign-off timing in shift mode. Capture is not simulated.
The top's layout does not yet stitch its chains, so ``make scan-shift-top``
fails on its missing netlist. It was run on a copy of the top's synthesized
netlist stitched into 24 chains in netlist order under
``build/checks/top_stitch/``, where all 88 chains passed.

2.3 Seen to fail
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

3 Results
=========

The results of the last runs on the current build are given below.

========================= ======================================= ========
Target                    Result                                  Time
========================= ======================================= ========
reset-x                   20 runs passed                          38 s
scan-shift-port           16 chains passed in each netlist        15 s
scan-shift-top            fails, no stitched top netlist          0 s
========================= ======================================= ========
