..
   ==========================================================================
   bank12_01.rst
   The bench's runs with the top at 12 payload banks
   ==========================================================================

==================================================
bank12_01: the bench's runs at 12 payload banks
==================================================

1 Run
=====

A scratch copy of release 1.4's RTL and of the bench of commit 0cac2d9,
outside the checkout, with the bench's instance of the top changed to
``igb_top #(.PAYLOAD_BANKS(12)) dut``, built with the Verilator flags of
tools/sim.mk. Each of the 17 runs of ``make sim-fix`` ran once, with seed
1 and a core period of 0.8889 ns. The design's setting stays at 16 banks;
no synthesis, layout or sign-off was made at 12.

2 Results
=========

================ ========= =================================================
Run              Verdict   First failure
================ ========= =================================================
workload         FAIL      egress 529.7 Gb/s, below 540
overload_min     PASS
single_port_64   PASS
errors           FAIL      THRESHOLD_0 reads 144 (0x90), the bench expects 192
trim             FAIL      port 3 MAC_ERRORS reads 1, where the bench allows
                           none
config           FAIL      THRESHOLD_0 reads 144, the bench expects 192
credit           PASS
order            PASS
reset_core       PASS
reset_rx         PASS
reset_min        PASS
collide          PASS
stag_class       PASS
stag_config      FAIL      THRESHOLD_0 reads 144, the bench expects 192
stag_edge        FAIL      THRESHOLD_0 reads 144, the bench expects 192
line_rate        FAIL      RX_DROPS 0, 21, 22 and 23 on ports 0 to 3, 2 frames
                           cut on port 3; first loss 1.45 us after the first SOP
config_pool      PASS
================ ========= =================================================

Ten runs pass. Four fail at their first read of THRESHOLD_0, whose reset
value is 24P cells (*Guingamp-IGB interface*, section 5.2): 144 at 12
banks, while the bench expects the 192 of the design's 16 banks, so these
runs say nothing more about 12 banks. The other three fail on throughput
and frame loss: the workload reaches 529.7 Gb/s against 540, ``line_rate``
drops 66 frames at SOP and cuts 2 (MAC_ERRORS), and ``trim`` finds
MAC_ERRORS at 1 on port 3, where it allows none.

3 Conclusion
============

At 12 banks the start pairs of each class differ (design review, F1), and
the runs that do not read a threshold's reset value pass, but the payload
does not carry line rate: the workload falls below 540 Gb/s and frames are
lost at the rx FIFOs. This
agrees with the share of pair accesses that the specification, section
11, gives for 12 banks, and PAYLOAD_BANKS stays at 16.
