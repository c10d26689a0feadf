..
   ==========================================================================
   port_place_01.rst
   First placement of the port partition
   ==========================================================================

==========================================
port_place_01: first partition placement
==========================================

1 Run
=====

The first synthesized netlist of the full partition (19,012 cells, 3,479.6
um2 of cells and 936.3 um2 of macros) was taken through the floorplan and
placement. The outline came to a die of 67.23 x 134.46 um and a core of
65.07 x 132.30 um at 52.6% planned utilization. Floorplan and placement
took under 10 s on 6 threads.

2 Results
=========

The worst core_clk paths all lay in the CRC logic, as the excerpt shows.

::

   Startpoint: u_read.beat_side[2]$_DFF_P_
   Endpoint:   u_frame.crc_run[3]$_DFFE_PP_
   2552.8   data arrival time
   -1727.5  slack (VIOLATED)

The failing endpoints are summarized by start and end register below
(cells counted along the worst path).

======================================= ========= ========== =======
Start and end                           Endpoints Worst ps   Cells
======================================= ========= ========== =======
u_read.beat_side to u_frame.crc_run     29        -1727.5    85
u_read.beat_side to u_crc.crc           28        -1693.6    85
u_frame.crc_run to u_crc.crc            4         -1679.9    81
u_crc.crc to u_crc.crc                  64        -1340.0    49
u_crc.data2 to u_crc.crc                1         -363.4     28
u_sync_drop_gray.sync_out to u_regs     10        -270.4     40
u_regs.length_q to u_regs.bytes         8         -198.8     36
lnk_ready to u_link.lnk_data            256       -111.3     13
======================================= ========= ========== =======

Timing-driven placement answered the CRC paths with SLVT cells: 28.4% of
the placed cells were SLVT, against the specification's limit of 25%.

3 Cause and fix
===============

The CRC paths are two to three periods long in the RTL itself, so no
placement can meet them. They were passed on as RTL work, with the table
above. The next netlist no longer had them.

SLVT was kept out of placement repair (``place_dont_use`` in the settings).
Placement repairs in LVT and RVT only, and the SLVT share stays for the
timing repair after the clock tree.
