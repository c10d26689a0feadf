..
   ==========================================================================
   power_02.rst
   Power of the present layouts by class, unit and SRAM
   ==========================================================================

============================================
power_02: release 1.1 layouts against 1.0
============================================

1 Runs
======

``make power-breakdown`` (scripts/power_breakdown.py) sorted the power of
the whole sign-off runs of port_route_05 (so_port_13) and top_route_16
(top_signoff_03), at TT in the functional mode on the workload, and
reproduced each run's total to 0.001 mW. The figures of release 1.0 are
those of run power_01. The tables below are the script's, joined side by
side; its full output is written to ``build/checks/power_igb_port.txt`` and
``build/checks/power_igb_top.txt``.

2 igb_port
==========

The partition's power by cell class is given below (cells, and mW with
leakage included).

::

   ===================== ======== ======== ======== ========
   Class                 1.0 cell 1.0 mW   1.1 cell 1.1 mW
   ===================== ======== ======== ======== ========
   SRAM macros, Liberty  4        21.10    4        13.15
   SRAM macros, fixed    4        12.00    4        12.00
   clock tree            355      1.87     336      1.63
   clock gates           80       0.05     94       0.14
   flops behind a gate   4784     1.36     5192     1.43
   flops on a free clock 2193     3.32     1785     2.80
   hold buffers          2912     0.18     2935     0.17
   repair buffers        1058     0.47     1007     0.50
   repair logic          99       0.02     103      0.01
   port buffers          639      0.19     639      0.20
   scan                  337      0.00     341      0.00
   logic                 10427    1.92     9920     1.88
   tie                   260      0.00     260      0.00
   level                          42.48             33.92
   ===================== ======== ======== ======== ========

The SRAMs' clock pins now toggle 1.168 times a ns on each pin, against
2.252 (rclk) and 1.562 (wclk) before: the read enables are high 51.9% of
the time and the write enables 74.8%, as in release 1.0. Their Liberty
power fell from 21.10 to 13.15 mW. The flops behind a gate rose from 4,784
to 5,192 (74.4% of the partition's 6,977), by data1 of u_crc (248 flops)
and the five header CRCs of u_link (160); the flops on a free clock fell
from 3.32 to 2.80 mW. The 14 new gates cost 0.09 mW.

3 igb_top
=========

The top's power by cell class is given below. The partitions' row is four
times the partition's own total.

::

   ===================== ======== ======== ======== ========
   Class                 1.0 cell 1.0 mW   1.1 cell 1.1 mW
   ===================== ======== ======== ======== ========
   SRAM macros, Liberty  21       71.37    21       24.32
   SRAM macros, fixed    21       155.00   21       155.00
   partitions            4        169.93   4        135.70
   clock tree            995      5.88     1048     4.00
   clock gates           16       0.06     56       0.23
   flops behind a gate   5820     2.75     9356     3.65
   flops on a free clock 6522     11.62    2986     5.38
   hold buffers          7990     0.84     7756     0.63
   repair buffers        11476    12.24    10539    10.29
   repair logic          0        0.00     0        0.00
   port buffers          1652     1.09     1652     0.94
   scan                  622      0.00     635      0.00
   logic                 26470    5.62     25913    5.13
   tie                   71       0.00     71       0.00
   level                          436.40            345.28
   ===================== ======== ======== ======== ========

The payload banks' clock pins now toggle 0.87 times a ns and those of the
header store and descriptor queue about 0.095, against 2.252. The SRAMs'
Liberty power fell from 71.37 to 24.32 mW, of which 2.7 mW is leakage that
no gate touches. The flops behind a gate rose from 5,820 to 9,356 (75.8%
of the top's 12,342): pair_write_data of u_payload (2,048 flops), the
header write stages of u_header_store (1,024) and the head descriptors of
u_desc_queue (464). The flops on a free clock fell from 11.62 to 5.38 mW,
the clock tree from 5.88 to 4.00 mW and the repair buffers from 12.24 to
10.29 mW. The top's own cells (every row but the SRAMs and partitions) fell
from 40.1 to 30.3 mW.

The gated and free flops of each unit at the top are listed below.

=============== =========== ========== ========== ==========
Unit            Gated flops Free flops Liberty mW Total mW
=============== =========== ========== ========== ==========
u_payload       2,048       112        29.98      157.98
u_header_store  1,024       18         1.45       25.45
u_desc_queue    464         168        0.70       3.70
g_ingress[0]    1,455       113        2.00       2.00
u_egress        0           734        7.45       7.45
=============== =========== ========== ========== ==========

4 Goals
=======

=========== ============ ============= =============
Level       Goal         Release 1.0   Release 1.1
=========== ============ ============= =============
igb_port    40.0 mW      42.48 mW      33.92 mW
igb_top     405.0 mW     436.40 mW     345.28 mW
=========== ============ ============= =============

Both are met. The SRAM powers are the views' and the limits' fixed ones,
so the figures are estimates, as in run power_01, and glitch power is left
out.
