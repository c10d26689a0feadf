..
   ==========================================================================
   power_01.rst
   Release 1.0 power by cell class, unit and SRAM
   ==========================================================================

==========================================
power_01: release 1.0 power by class, unit
==========================================

1 Inputs
========

Release 1.0 of Guingamp-IGB was signed off with the power check at TT, in
func mode, on the testbench's sustained workload. The check reports
42.48 mW for igb_port and 436.4 mW for igb_top. The script
``scripts/power_breakdown.py`` sorts those figures by cell class, by RTL
unit and by SRAM. It reads the following outputs of ``make signoff`` on the
clean checkout of commit 1a5f860 (run clean_signoff_03), whose power figures
equal those of the release run in ``signoff_release``:

==============================================  ==================================================
File                                            Use
==============================================  ==================================================
``signoff/LEVEL/power/instances.tsv``           internal, switching and leakage power of each leaf
``signoff/LEVEL/power/power.tcl``               the Liberty files that the check read
``signoff/LEVEL/power/macro*.lib``              SRAM clock pin energy
``signoff/LEVEL/activity/activity.tcl``         transition density and duty of each pin
``signoff/LEVEL/report.json``                   reported totals, and how partitions are counted
``signoff/LEVEL.limits.toml`` (checkout)        fixed macro power, ``[power] macro_mw``
``cells/LEVEL.cells.rpt.cells``                 class of each instance (cell breakdown script)
``LEVEL/final/LEVEL.def``                       net connectivity
==============================================  ==================================================

The paths are relative to the build folder ``/var/cache/igb-clean3``.

2 Reconciliation
================

The power check adds three parts: the Liberty power of every leaf in
``instances.tsv``, the fixed power that ``[power] macro_mw`` gives each SRAM,
and at the top the partitions. At igb_port the instance table sums to
30.481 mW, and the four fakeregfile_64x64 add 3.0 mW each, which gives
42.481 mW. At igb_top the instance table sums to 111.471 mW. It lists the
four partitions (u_port0 to u_port3, master igb_port) with 0.0 in every
column, because the igb_port view that the check reads (``macro4.lib``)
carries no power. The top's report states the rule in a note: "each
igb_port counts with the 42.48 mW of its own run". The script takes the
exact figure, 42.4813 mW, from the partition's ``report.json`` and fails if
it differs from the note by more than 0.01 mW. The top's total is then
111.471 + 155.0 + 4 x 42.481 = 436.396 mW.

Every figure that the check reports, and not only the total, is matched by
the script within 0.001 mW (it fails beyond 0.1 mW). The tables below
compare them at igb_port and at igb_top.

==================  ========  ======  ==========
figure              reported  summed  difference
==================  ========  ======  ==========
internal_power_mw     26.512  26.512      +0.000
switching_power_mw     3.447   3.447      +0.000
leakage_power_mw       0.522   0.522      +0.000
power_mw              42.481  42.481      +0.000
macro_power_mw        33.101  33.101      +0.000
==================  ========  ======  ==========

==================  ========  =======  ==========
figure              reported   summed  difference
==================  ========  =======  ==========
internal_power_mw     87.013   87.013      +0.000
switching_power_mw    21.583   21.583      +0.000
leakage_power_mw       2.875    2.875      +0.000
power_mw             436.396  436.396      +0.000
macro_power_mw       396.293  396.293      +0.000
==================  ========  =======  ==========

3 igb_port
==========

3.1 By cell class
-----------------

The partition's 42.48 mW splits by cell class as follows. Leakage is
included in each row's total and is also shown apart.

=====================  =====  ========  =========  =======  =====  =======
class                  cells  internal  switching  leakage  total  share %
=====================  =====  ========  =========  =======  =====  =======
SRAM macros, Liberty       4     20.55       0.04    0.516  21.10     49.7
SRAM macros, fixed         4         -          -        -  12.00     28.2
clock tree               355      0.59       1.29    0.002   1.87      4.4
clock gates               80      0.04       0.01    0.000   0.05      0.1
flops behind a gate     4784      1.30       0.05    0.001   1.36      3.2
flops on a free clock   2193      3.04       0.28    0.001   3.32      7.8
hold buffers            2912      0.13       0.04    0.000   0.18      0.4
repair buffers          1058      0.05       0.42    0.000   0.47      1.1
repair logic              99      0.01       0.01    0.000   0.02      0.0
port buffers             639      0.08       0.11    0.000   0.19      0.4
scan                     337      0.00       0.00    0.000   0.00      0.0
logic                  10427      0.72       1.20    0.001   1.92      4.5
tie                      260      0.00       0.00    0.000   0.00      0.0
other                      0      0.00       0.00    0.000   0.00      0.0
fill and tap           95199      0.00       0.00    0.000   0.00      0.0
level                                                0.522  42.48    100.0
=====================  =====  ========  =========  =======  =====  =======

3.2 By unit
-----------

The partition's power by RTL unit is given below, with the flops of each
unit behind a clock gate and on a free clock. Added is the fixed macro
power of the unit's SRAMs.

================  =====  ===========  ==========  =======  =======  =====  =====  =======
unit              cells  gated flops  free flops  leakage  Liberty  added  total  share %
================  =====  ===========  ==========  =======  =======  =====  =====  =======
u_fifo             1374          512           0    0.516    21.36  12.00  33.36     78.5
u_link            12171         4272         287    0.002     2.77   0.00   2.77      6.5
u_crc              5411            0         857    0.001     2.65   0.00   2.65      6.2
(clock tree)        355            0           0    0.002     1.87   0.00   1.87      4.4
u_rx               1430            0         363    0.000     0.69   0.00   0.69      1.6
u_read              697            0         306    0.000     0.61   0.00   0.61      1.4
u_regs             1361            0         259    0.000     0.36   0.00   0.36      0.8
u_sync_drop_gray    128            0          64    0.000     0.09   0.00   0.09      0.2
u_frame             102            0          16    0.000     0.03   0.00   0.03      0.1
u_sync_wr_gray       31            0          14    0.000     0.02   0.00   0.02      0.0
u_sync_rd_gray       30            0          14    0.000     0.01   0.00   0.01      0.0
(igb_port own)       13            0           3    0.000     0.00   0.00   0.00      0.0
u_core_rx_reset      10            0           2    0.000     0.00   0.00   0.00      0.0
u_core_reset         10            0           2    0.000     0.00   0.00   0.00      0.0
u_rx_core_reset       4            0           2    0.000     0.00   0.00   0.00      0.0
u_rx_reset            4            0           2    0.000     0.00   0.00   0.00      0.0
u_sync_core_up        4            0           2    0.000     0.00   0.00   0.00      0.0
(no register)        13            0           0    0.000     0.00   0.00   0.00      0.0
================  =====  ===========  ==========  =======  =======  =====  =====  =======

3.3 SRAMs
---------

The four receive FIFO macros are listed below. The enable duty is the share
of time that the enable pin is high, so the share of cycles with an access.
The clock columns give each clock pin's edges per ns and the power that the
view charges for them (1.345 pJ per edge, read from ``macro0.lib``).

=============================  =================  ====================  ======================  ========  ==========  =======
instance                       master             enable duty           clock edges/ns          internal  clock pins  clock %
=============================  =================  ====================  ======================  ========  ==========  =======
u_fifo.g_ram[0].u_ram.u_macro  fakeregfile_64x64  wen 0.748, ren 0.519  rclk 2.252, wclk 1.562      5.14        5.13     99.9
u_fifo.g_ram[1].u_ram.u_macro  fakeregfile_64x64  wen 0.748, ren 0.519  rclk 2.252, wclk 1.562      5.14        5.13     99.9
u_fifo.g_ram[2].u_ram.u_macro  fakeregfile_64x64  wen 0.748, ren 0.519  rclk 2.252, wclk 1.562      5.14        5.13     99.9
u_fifo.g_ram[3].u_ram.u_macro  fakeregfile_64x64  wen 0.748, ren 0.519  rclk 2.252, wclk 1.562      5.14        5.13     99.9
=============================  =================  ====================  ======================  ========  ==========  =======

The clock pins carry 20.5 of the 21.1 mW of macro Liberty power, whatever
the enables do. Write enables are high 74.8% of the time and read enables
51.9%, so the read side is idle on 48% of core cycles.

4 igb_top
=========

4.1 By cell class
-----------------

The top's 436.4 mW splits by cell class as follows. The partitions' row is
the four partition totals, each with its own SRAMs and their fixed power.

=====================  ======  ========  =========  =======  ======  =======
class                   cells  internal  switching  leakage   total  share %
=====================  ======  ========  =========  =======  ======  =======
SRAM macros, Liberty       21     66.80       1.86    2.707   71.37     16.4
SRAM macros, fixed         21         -          -        -  155.00     35.5
partitions                  4         -          -        -  169.93     38.9
clock tree                995      1.89       3.98    0.003    5.88      1.3
clock gates                16      0.03       0.02    0.001    0.06      0.0
flops behind a gate      5820      2.15       0.59    0.007    2.75      0.6
flops on a free clock    6522     10.72       0.88    0.022   11.62      2.7
hold buffers             7990      0.44       0.40    0.001    0.84      0.2
repair buffers          11476      2.98       9.19    0.073   12.24      2.8
repair logic                0      0.00       0.00    0.000    0.00      0.0
port buffers             1652      0.46       0.63    0.006    1.09      0.3
scan                      622      0.00       0.00    0.000    0.00      0.0
logic                   26470      1.55       4.02    0.055    5.62      1.3
tie                        71      0.00       0.00    0.000    0.00      0.0
other                       0      0.00       0.00    0.000    0.00      0.0
fill and tap           820621      0.00       0.00    0.000    0.00      0.0
level                                                 2.875  436.40    100.0
=====================  ======  ========  =========  =======  ======  =======

The clock tree row contains the 990 cells of the clock_tree class (buffers
and inverters that the flow added on clock nets) and the five clock muxes (u_core_clock_mux and u_rx_clock_mux_0 to 3),
which drive clock nets.

4.2 By unit
-----------

The top's power by RTL unit is given below. Added is the fixed macro power
of a unit's SRAMs or, for u_port0 to u_port3, the partition's total. The
Liberty column of a partition row holds the top's own cells that feed that
partition (mostly hold and port buffers on its inputs).

=================  =====  ===========  ==========  =======  =======  ======  ======  =======
unit               cells  gated flops  free flops  leakage  Liberty   added   total  share %
=================  =====  ===========  ==========  =======  =======  ======  ======  =======
u_payload          14938            0        2160    2.107    62.86  128.00  190.86     43.7
u_port0             1403            0           0    0.000     0.19   42.48   42.67      9.8
u_port3             1374            0           0    0.001     0.16   42.48   42.64      9.8
u_port2             1459            0           0    0.001     0.16   42.48   42.64      9.8
u_port1             1316            0           0    0.000     0.16   42.48   42.64      9.8
u_header_store      4357            0        1042    0.522    14.72   24.00   38.72      8.9
u_desc_queue        3026            0         632    0.134     7.08    3.00   10.08      2.3
u_egress            6671            0         734    0.053     8.53    0.00    8.53      2.0
(clock tree)         995            0           0    0.003     5.88    0.00    5.88      1.3
g_ingress[1]        4663         1455         113    0.007     2.35    0.00    2.35      0.5
g_ingress[3]        4566         1455         113    0.006     2.27    0.00    2.27      0.5
g_ingress[0]        4693         1455         113    0.007     2.20    0.00    2.20      0.5
g_ingress[2]        4335         1455         113    0.006     2.19    0.00    2.19      0.5
u_grant             3413            0         527    0.014     1.11    0.00    1.11      0.3
u_config            2337            0         630    0.006     0.94    0.00    0.94      0.2
u_fifo_ctrl         1021            0         168    0.005     0.32    0.00    0.32      0.1
u_admission          862            0         153    0.002     0.24    0.00    0.24      0.1
u_write_sched        189            0          22    0.002     0.10    0.00    0.10      0.0
u_core_reset_sync     10            0           2    0.000     0.00    0.00    0.00      0.0
u_core_clock_mux       7            0           0    0.000     0.00    0.00    0.00      0.0
u_rx_clock_mux_3       5            0           0    0.000     0.00    0.00    0.00      0.0
u_rx_clock_mux_1       4            0           0    0.000     0.00    0.00    0.00      0.0
(no register)          5            0           0    0.000     0.00    0.00    0.00      0.0
u_rx_clock_mux_2       5            0           0    0.000     0.00    0.00    0.00      0.0
u_rx_clock_mux_0       5            0           0    0.000     0.00    0.00    0.00      0.0
=================  =====  ===========  ==========  =======  =======  ======  ======  =======

4.3 SRAMs
---------

The top's 21 SRAMs are listed below, with the same columns as in section
3.3. The energy of 1.345 pJ per clock edge was read from ``macro0.lib`` to
``macro2.lib``.

=======================================  ==================  ====================  ======================  ========  ==========  =======
instance                                 master              enable duty           clock edges/ns          internal  clock pins  clock %
=======================================  ==================  ====================  ======================  ========  ==========  =======
u_desc_queue.u_store.u_macro             fakeregfile_128x64  wen 0.042, ren 0.040  rclk 2.252, wclk 2.252      6.06        6.06    100.0
u_header_store.g_pair[0].u_high.u_macro  fakeram7_64x256     ce 0.042              clk 2.252                   3.03        3.03     99.9
u_header_store.g_pair[0].u_low.u_macro   fakeram7_64x256     ce 0.042              clk 2.252                   3.03        3.03     99.9
u_header_store.g_pair[1].u_high.u_macro  fakeram7_64x256     ce 0.042              clk 2.252                   3.03        3.03     99.9
u_header_store.g_pair[1].u_low.u_macro   fakeram7_64x256     ce 0.042              clk 2.252                   3.03        3.03     99.9
u_payload.g_pair[0].u_high.u_macro       fakeram_256x128     ce 0.387              clk 2.252                   3.04        3.03     99.7
u_payload.g_pair[0].u_low.u_macro        fakeram_256x128     ce 0.387              clk 2.252                   3.04        3.03     99.7
u_payload.g_pair[1].u_high.u_macro       fakeram_256x128     ce 0.387              clk 2.252                   3.04        3.03     99.7
u_payload.g_pair[1].u_low.u_macro        fakeram_256x128     ce 0.387              clk 2.252                   3.04        3.03     99.7
u_payload.g_pair[2].u_high.u_macro       fakeram_256x128     ce 0.387              clk 2.252                   3.04        3.03     99.7
u_payload.g_pair[2].u_low.u_macro        fakeram_256x128     ce 0.387              clk 2.252                   3.04        3.03     99.7
u_payload.g_pair[3].u_high.u_macro       fakeram_256x128     ce 0.387              clk 2.252                   3.04        3.03     99.7
u_payload.g_pair[3].u_low.u_macro        fakeram_256x128     ce 0.387              clk 2.252                   3.04        3.03     99.7
u_payload.g_pair[4].u_high.u_macro       fakeram_256x128     ce 0.384              clk 2.252                   3.04        3.03     99.7
u_payload.g_pair[4].u_low.u_macro        fakeram_256x128     ce 0.384              clk 2.252                   3.04        3.03     99.7
u_payload.g_pair[5].u_high.u_macro       fakeram_256x128     ce 0.384              clk 2.252                   3.04        3.03     99.7
u_payload.g_pair[5].u_low.u_macro        fakeram_256x128     ce 0.384              clk 2.252                   3.04        3.03     99.7
u_payload.g_pair[6].u_high.u_macro       fakeram_256x128     ce 0.384              clk 2.252                   3.04        3.03     99.7
u_payload.g_pair[6].u_low.u_macro        fakeram_256x128     ce 0.384              clk 2.252                   3.04        3.03     99.7
u_payload.g_pair[7].u_high.u_macro       fakeram_256x128     ce 0.384              clk 2.252                   3.04        3.03     99.7
u_payload.g_pair[7].u_low.u_macro        fakeram_256x128     ce 0.384              clk 2.252                   3.04        3.03     99.7
=======================================  ==================  ====================  ======================  ========  ==========  =======

The clock pins carry 99.7% to 100% of each macro's Liberty internal power.
The payload banks are enabled on 38% to 39% of cycles, and the header store
and descriptor queue on about 4%.

5 Class and unit rules
======================

The classes of the cell breakdown script are kept, with these changes. A
cell whose Liberty view has a ``clock_gating_integrated_cell`` attribute is
a clock gate. A cell with an ``ff`` or ``latch`` group is a flop. A flop is
behind a gate if its clock pin is reached from a clock gate's output
through buffers, inverters and further gates only, and otherwise on a free
clock. Any other cell that drives a net marked ``USE CLOCK`` in the DEF is
in the clock tree. Fill and tap cells are not in the class list and are
counted apart.

An instance with a hierarchical name takes its first level as its unit
(``u_fifo``, ``g_ingress[0]``). A block takes its own name (``u_port0``),
and a synthesized register with a name of the level's own module takes
``(igb_port own)``. Flat names (``_012345_``) and names that a repair or
the tree builder made are then assigned in two passes. First, going back
from every named instance through data pins, a cell takes the unit of the
nearest register that it feeds. Clock pins and clock nets are not followed,
and clock tree cells stay in their own row. A cell that feeds no register
then takes its driver's unit. What is left is listed as ``(no register)``:
13 cells at igb_port (a tie cell and the twelve buffers from it to constant
outputs such as lnk_status[20]) and 5 at the top (the scan_clk buffers ahead
of u_core_clock_mux, whose nets are not marked as clock nets). Scan enable and reset buffers take the unit of the nearest flop they
reach, so their small power follows placement rather than function.

As a check on the gate tracing, the flop clock pins whose transition
density in ``activity.tcl`` is below that of their free clock were counted
with grep. They are 4,784 at igb_port and 5,820 at igb_top, the same as the
flops that the script finds behind a gate. The remaining clock pins run at
the full rate (2.252 or 1.562 edges per ns) and are the free flops plus the
clock gates' own clock pins (2,193 + 80 and 6,522 + 16).

6 Commands
==========

Both levels were run from the working checkout:

::

   python3 scripts/power_breakdown.py --signoff /var/cache/igb-clean3/signoff/igb_port \
       --build /var/cache/igb-clean3 --output build/checks/power_igb_port.txt
   python3 scripts/power_breakdown.py --signoff /var/cache/igb-clean3/signoff/igb_top \
       --build /var/cache/igb-clean3 --output build/checks/power_igb_top.txt

Each exited 0, in 11 s and 22 s (570 MB at the top). The usage line is:

::

   power_breakdown.py [-h] --signoff SIGNOFF --build BUILD [--level LEVEL]
                      [--limits LIMITS] [--def DEF_FILE]
                      [--partition-report MASTER=REPORT]
                      [--tolerance TOLERANCE] [--output OUTPUT]

7 Bad inputs
============

The script was run on copies of the igb_port outputs with one input
spoiled. Every run exited 1 with the message shown.

=====================================  ==========================================================================
Input                                  Message
=====================================  ==========================================================================
``instances.tsv`` cut at 4,000,000     ``instances.tsv:79693: unparsed line 'FILLER_46_632\tFILLER_ASAP7_'``
bytes
line 5000 without leakage_w            ``instances.tsv:5000: unparsed line 'FILLER_11_1141\tFILLER_ASAP7_75t_R\t0.0\t0.0\t0.0'``
``instances.tsv`` cut after line       ``_23460_ of the database has no power figure``
100,000
one macro's internal power x 1.1       ``internal_power_mw: the power check reports 26.512 mW, the instances add up
                                       to 27.026 mW``
one internal_w doubled, total_w kept   ``instances.tsv:111894: internal, switching and leakage do not add up to
                                       total_w``
``activity.tcl`` removed               ``missing input .../igb_port/activity/activity.tcl``
``instances.tsv`` removed              ``missing input .../igb_port/power/instances.tsv``
partition report of 40.0 mW (top)      ``port_report_40.json gives 40.000 mW, the top counts 42.48 mW``
=====================================  ==========================================================================

8 Measured and derived figures
==============================

The instance figures, the totals and the pin activity are the power
check's own (measured in the sense of the sign-off command, from a
simulation without cell delays, so glitch power is left out). The fixed
macro power and the partitions' 42.48 mW are added by the check as stated.
The sorting into classes, the gated and free flop split, the assignment to
units and the clock pin power of the SRAMs (energy from the view times the
pin's transition density, with rise and fall energies averaged) are this
script's. Nothing failed to reconcile.

The following were not checked. The SRAM power rests on the views' flat
1.345 pJ per clock edge and 0.013 pJ per data pin transition and on the
fixed figures of the limits file, so it is an estimate, as the report
notes. The hold row is an upper bound, because the cell breakdown script
counts setup repair buffers of the same stages as hold cells when they meet
the same rules. The partitions at the top are counted with their own
run's figure, which the top does not recompute with its own activity at
the partition pins.
