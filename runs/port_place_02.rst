..
   ==========================================================================
   port_place_02.rst
   Link inputs of the port partition
   ==========================================================================

==========================================
port_place_02: lnk_ready and the link pins
==========================================

1 Run
=====

The second netlist (16,404 cells) placed in a die of 63.99 x 127.98 um. Its
worst paths all started at lnk_ready, which the SDC gives an input delay of
533.3 ps (60% of the period, for the top's side of the channel).

::

   533.3  533.3 v input external delay
     1.9  535.2 v lnk_ready (in)
    98.2  837.3 ^ load_slew1774/Y (BUFx6f_ASAP7_75t_R)   fanout 36
   960.9          data arrival time
  -117.4          slack (VIOLATED)

From the port, eight gates decide the next value of the 256 link data
registers, and a buffer tree then reaches them over the full height of the
east edge. The pin itself had been placed near the south end of that edge.

2 Fix
=====

lnk_ready and lnk_above were placed at the middle of the east edge, the
centre of the registers that they steer. The two runs used the same
netlist.

=================== ========== =========== ========
Pins                Setup ps   TNS ps      Failing
=================== ========== =========== ========
anywhere on east    -117.4     -19957.1    321
middle of east      -106.6     -15505.3    316
=================== ========== =========== ========

The rest is the RTL's depth behind lnk_ready and the budget left to the
partition (356 ps less uncertainty and setup). Both were passed on. The
next netlist changed the logic behind lnk_ready (port_place_03).

A second path, u_read.beat_data to u_crc.data_term (-51 to -82 ps, nine
cells), runs through three FAx1 cells used as three-input XORs, whose SN
output takes 120 to 190 ps each. That is a choice of synthesis and was
passed on too.
