..
   ==========================================================================
   port_eco_01.rst
   Service tag ECO on the routed partition
   ==========================================================================

==========================================================
port_eco_01: the service tag ECO on the routed partition
==========================================================

1 Run
=====

The ECO stage (``flow/eco/tag_eco.tcl``, make target ``tag-port``) ran on
the routed partition of release 1.1 (run port_route_05, DEF hash in
``eco/base.sha256``), with the patched RTL of ``eco/rtl.patch``
synthesized by the release's own script. It took 13 s at four threads, and
the release's final stage then filled the gaps and wrote the database,
DEF, netlist and SPEF in about a minute. The partition's ECO sign-off
(``signoff run signoff/igb_port_eco.toml -j 4 --record``, run so_port_eco_2
in the working checkout, with the bench patch as it stood before commit
b4c7427 added the review's cases) gave SIGNOFF PASS with 29 checks
passed. The fresh-clone run is clean_signoff_05.

2 Netlist patch
===============

``flow/eco/tag_patch.py`` simulated the routed netlist and the patched
synthesized netlist on 4,096 vectors of bytes 12 and 13 of the beat
register (``u_read.beat_data[111:96]``). Its report:

::

   routed nets equal to the customer tag match: 3
   cut _17812_ driven by _27900_ (AND3x1_ASAP7_75t_L), true, 2 loads
   patched nets equal to the new tag match: 1; copied _17717_ (true), 14 cells
   cells added: 14
   cells removed: 5 (_27897_, _27898_, _27899_, _27900_, rebuffer837)
   loads moved: 2

The other two routed nets that equal the match are the outputs of an
inverter and a buffer behind the cut, which carry the new decode once the
cut's loads move.

3 Placement
===========

A first run placed each new cell at the mean of the pins it joins. The
cone then spread between the beat register and its loads, and the trim
paths missed by 30.3 ps at SS (``u_link.st_trim[0]`` at -30.3 ps). Repair
swapped three of the new cells to faster flavours and met, but the cause
was the placement: the placer of release 1.1 had put the old decode
between the register and its loads. Every new cell now aims at the centre
of the removed gates (27.6, 29.9 um) and takes the nearest run of fill
that is wide enough. 44 filler cells were removed, and no repair was
needed.

4 Figures
=========

The table gives the ECO's figures from the sign-off's frozen check and the
flow's timing on extracted wires before and after the ECO.

====================================== ============ ============
Figure                                 Release 1.1  ECO
====================================== ============ ============
cells added                            n/a          14
cells removed                          n/a          5
cells resized                          n/a          0
cells moved                            n/a          0
nets rerouted (sign-off)               n/a          39
setup at SS, flow                      +10.1 ps     +10.1 ps
hold at FF, flow                       +9.8 ps      +9.8 ps
setup at the decode's registers, SS    +102.9 ps    +59.8 ps
hold at the decode's registers, FF     +43.0 ps     +43.0 ps
worst setup through the patch, SS      n/a          +59.8 ps
worst hold through the patch, FF       n/a          +19.3 ps
setup at SS, sign-off                  +13.0 ps     +12.1 ps
hold at FF, sign-off                   +9.7 ps      +9.7 ps
power at TT, sign-off                  33.92 mW     33.93 mW
cell area                              4,192.9 um2  4,193.6 um2
cells                                  22,612       22,621
====================================== ============ ============

The decode's registers are the 21 that it feeds (``u_frame.cur_*`` and
``u_link.st_class``, ``st_trim`` and ``st_config``), timed by ``make
eco-endpoints`` on both releases' final databases. The new decode is one
gate deeper than the old, which cost 43.1 ps of their setup slack. The
release 1.1 sign-off figures are those of clean_signoff_04. The ECO's
sign-off setup slack at SS is 0.9 ps below release 1.1's. The flow's own
worst slack did not move, and the sign-off's worst path was not traced.

5 Checks
========

The ECO'd netlist is equal to the patched RTL (make eco-equiv-port, mode replace) and
to the patched synthesized netlist register by register. Against release
1.1's synthesized netlist the register-by-register proof ends not
equivalent, on ``u_frame.cur_config`` and ``u_link.st_class``,
``st_trim`` and ``st_config`` alone. The abstract written from the ECO'd
database equals release 1.1's byte for byte.
