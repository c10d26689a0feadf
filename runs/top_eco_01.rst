..
   ==========================================================================
   top_eco_01.rst
   Service tag ECO on the routed top
   ==========================================================================

===================================================
top_eco_01: the service tag ECO on the routed top
===================================================

1 Run
=====

The ECO stage (``flow/eco/tag_eco.tcl``, make target ``tag-top``) ran on
the routed top of release 1.1 (run top_route_16, DEF hash in
``eco/base.sha256``), timed with the ECO'd partition's views of run
port_eco_01, whose abstract equals release 1.1's byte for byte. The stage
took 45 s at five threads, and the release's final stage then filled the
gaps, traced the chains and wrote the database, DEF, netlist and SPEF. The
top's stream merged the partition's GDS of port_eco_01 once.

2 Netlist patch
===============

The decode's register is port 0's request register
(``g_ingress[0].u_ingress.request_header[111:96]``), and the decode selects
the offset of the 64 configuration field bits. The patch report:

::

   routed nets equal to the customer tag match: 2
   cut _24043_ driven by _50425_ (AND3x1_ASAP7_75t_SL), true, 2 loads
   patched nets equal to the new tag match: 2; copied _24121_ (true), 12 cells
   cells added: 12
   cells removed: 7 (_50419_, _50420_, _50421_, _50422_, _50423_, _50424_, _50425_)
   loads moved: 2

3 Placement and repair
======================

The first run placed each new cell at the mean of the pins it joins. Where
that mean fell on a macro or partition, the nearest run of fill lay up to
34 um away, and the paths into ``u_admission.config_fields`` missed by up
to 494.1 ps at SS (64 endpoints). The repair that followed was not held to
the patch: it resized 6,552 cells and added 771 buffers across the top
(``GRT-1347``: the wires of 14,530 nets removed), and detailed placement
then stopped (``DPL-0038``, 254,856 sites short), since every other cell
was locked and the block is filled. Two fixes followed:

- Every new cell aims at the centre of the removed gates (81.9, 195.0 um),
  which the placer of release 1.1 had put between the register and the
  decode's loads. The twelve cells landed within 1.6 um of it.
- Repair, where the paths through the patch call for it, may size and
  buffer only the patch's cells and nets: every other instance and net is
  held with dont_touch. New and resized cells then go into fill again, and
  their nets are routed again.

In the second run no path through the patch missed its margin, so no
repair ran.

4 Figures
=========

The table gives the ECO's figures, from the sign-off's frozen check where
so marked (run so_top_eco_1 in the working checkout), and the flow's timing
on extracted wires before and after the ECO.

====================================== ============ ============
Figure                                 Release 1.1  ECO
====================================== ============ ============
cells added                            n/a          12
cells removed                          n/a          7
cells resized                          n/a          0
cells moved                            n/a          0
nets routed again (stage)              n/a          28
nets rerouted (sign-off)               n/a          40
setup at SS, flow                      +20.5 ps     +20.5 ps
hold at FF, flow                       +5.8 ps      +5.8 ps
setup at config_fields, SS             +112.9 ps    +41.0 ps
hold at config_fields, FF              +27.1 ps     +27.1 ps
worst setup through the patch, SS      n/a          +41.0 ps
worst hold through the patch, FF       n/a          +24.6 ps
cell area, flow                        9,336.8 um2  9,337.3 um2
cells, flow                            60,012       60,017
SLVT share, flow                       11.59%       11.58%
====================================== ============ ============

The 64 ``u_admission.config_fields`` registers were timed by ``make
eco-endpoints`` on both releases' final databases. Their setup slack fell
by 71.9 ps: the new decode is one gate deeper, and its AND3 output of
release 1.1 was an SLVT cell. The sign-off figures of the ECO'd top are in
clean_signoff_05.

5 Checks
========

The ECO'd netlist is equal to the patched RTL (make eco-equiv-top, mode replace, the
partitions as black boxes) and to the patched synthesized netlist
register by register. Against release 1.1's synthesized netlist the
register-by-register proof ends not equivalent, on
``u_admission.config_fields`` alone.
