..
   ==========================================================================
   integration.rst
   Views, pins, clocks, resets and power for chip integration
   ==========================================================================

==================
Integration notes
==================

1 Block
=======

Guingamp-IGB is delivered as one hard block, igb_top, which the switch
ASIC places sixteen times. It contains four instances of the port
partition igb_port, which is hardened once and placed with mirroring. Both
levels are timed at SS (0.63 V, 100 C) for setup and at SS and FF (0.77 V,
0 C) for hold, in ASAP7. The ports, formats, registers and reset behaviour
are stated in *Guingamp-IGB interface*, and the function, floorplan and
clocking in *Guingamp-IGB specification*.

2 Views
=======

The views below are built by make from a clean checkout, and none of them
is committed.

================ ======== ======== ========================================
View             igb_port igb_top  Use
================ ======== ======== ========================================
LEF abstract     yes      yes      placement and routing of the level above
Liberty, SS      yes      yes      setup timing model
Liberty, FF      yes      yes      hold timing model
GDS              yes      yes      the top's GDS has the partitions merged
Verilog netlist  yes      yes      simulation, equivalence, LVS
SPEF             yes      yes      extracted parasitics
SDC, func        yes      yes      functional mode
SDC, shift       yes      yes      scan shift mode
================ ======== ======== ========================================

The timing models include the scheduled early clock of each level's macros
(*Guingamp-IGB specification*, section 5.4). The SRAM models behind them have a
single typical corner, so timing that runs through a macro is an estimate.

3 Pins
======

The top's pins are placed by edge, as below. The block is about
340 x 285 um (estimate until the first top placement).

====== ==========================================================
Edge   Pins
====== ==========================================================
north  fab_tx_*, fab_credit_valid, spread along the whole edge
west   mac0_* and rx_clk_0 beside P0, mac1_* and rx_clk_1 beside P1
east   mac2_* and rx_clk_2 beside P2, mac3_* and rx_clk_3 beside P3
south  core_clk at the middle, core_rst_n, rx_rst_n_0 to 3, scan_*
====== ==========================================================

Every input expects a BUFx4_ASAP7_75t_R as its driver and every output a
4 fF load. The port budgets are given in *Guingamp-IGB interface*,
section 2.2.

4 Clocks
========

The clocks and the insertion delay inside the block are listed below. The
port budgets are counted from the mean clock arrival at the block's
registers. The insertion delay is carried in the Liberty models, and the
chip's clock plan must account for it at the MAC and fabric interfaces.

=========== ========== ========== ========================================
Port        Frequency  Source     Insertion inside the block
=========== ========== ========== ========================================
core_clk    1.125 GHz  chip PLL   at most 595 ps to partition flops, top
                                  registers within 100 ps of them
rx_clk_N    781.25 MHz MAC N      at most 350 ps
scan_clk    100 MHz    tester     through the same trees, shift mode only
=========== ========== ========== ========================================

The rx clocks are asynchronous to core_clk and to each other, and every
crossing is inside the block. No timing path runs between the clocks at the
block's ports.

5 Egress link
=============

The fabric's receiver must keep to the contract below, which the block
relies on for flow control.

* The receiver is reset with core_rst_n, so that both ends of the link
  restart with an empty pipe.
* Credits returned while core_rst_n is low are ignored, and the pool
  restarts full at CREDIT_POOL (32 after reset).
* The receiver takes every flit sent with fab_tx_valid. It can slow the
  link only by holding back credits.
* It returns one credit per cycle of fab_credit_valid, and never more
  credits than it was sent flits.
* After a write to CREDIT_POOL the receiver must have room for the new
  pool size.

The egress may send from the first core_clk cycle after the top's reset
synchronizer releases.

6 Resets
========

core_rst_n and rx_rst_n_0 to rx_rst_n_3 are active low and asynchronous at
the ports, and may be asserted and released in any order. Each must stay
low for at least 41 ns. A MAC stream is accepted from the first SOP that
arrives at least 4 rx_clk cycles after rx_rst_n_N rises and 8 after
core_rst_n rises. Earlier frames are dropped whole. A core reset also
resets the egress link, as in section 5.

7 Scan
======

The block has 88 scan chains of at most 500 flops, on scan_in[87:0] and
scan_out[87:0]. The modes are set as below.

====== ========= ======= ====================================
Mode   scan_mode scan_en Clocks
====== ========= ======= ====================================
func   0         0       core_clk, rx_clk_0 to rx_clk_3
shift  1         1       scan_clk on every tree
====== ========= ======= ====================================

The scan flops have only an inverted output, so each chain inverts once per
flop. The reset synchronizers are not on the chains. Every reset must be
held high during shift, because the registers reset synchronously, and
shifting starts two scan_clk cycles after the last reset rises.

8 Power
=======

VDD and VSS are brought in on the top's M9 mesh from the chip's bump array
above the block, each on a 40 um pitch, with every bump feeding the mesh
over its 16 um pad. The static IR drop limit of 3% per rail, counted from
the bumps, is shared as 0.5% in each partition and 2.5% at the top. Drop in
the package and in the chip's bump distribution is outside it. The analysis
assumes 8 mW per payload bank, 6 mW per header-store macro and 3 mW per
register-file macro. The block's total power has not been measured yet.
