..
   ==========================================================================
   eco_plan.rst
   Service tag ECO of release 1.2
   ==========================================================================

==================================
Guingamp-IGB release 1.2 ECO plan
==================================

1 Change
========

Release 1.2 reads an IEEE 802.1ad service tag (TPID 0x88A8) as a VLAN tag,
beside the customer tag (0x8100) that releases 1.0 and 1.1 read. The rule is
given in *Guingamp-IGB interface*, sections 3.3 and 5.1. Two decodes read
it, and both change:

============= ============== ===================================================
Level         Unit           What the tag decides
============= ============== ===================================================
igb_port      igb_port_frame class (CLASS_MAP bit PCP or bit 8), configuration
                             request (EtherType at bytes 16 and 17 or 12 and 13),
                             and so the trim decision of beat 0
igb_top       igb_admission  offset of the configuration fields (byte 18 or 14)
============= ============== ===================================================

Both decodes read bytes 12 and 13 of header beat 0 from a register: the
partition from its beat register (``u_read.beat_data``), the top from port
0's request register (``g_ingress[0].u_ingress.request_header``). Ports,
registers, reset values, counters, the egress format and the constraints do
not change. No register is added or removed.

The plan below holds the fixes of its review (*Guingamp-IGB design
review*, section 4).

2 Frozen base
=============

Release 1.1 is signed off on commit e8c3ab0 (run record clean_signoff_04).
Its RTL, constraints and layout scripts stay as they are, so the make flow
still rebuilds its routed databases, and the rebuilt DEFs are compared
byte for byte with those of runs port_route_05 and top_route_16. The ECO
starts from these databases and never implements the design again.

3 Sources
=========

The RTL change and the testbench change are unified diffs in eco/, which
make applies without fuzz to a copy of rtl/ and tb/ under build/eco/src.
The patched RTL is synthesized with the release's own synthesis script and
settings. Its netlist is the reference of the ECO's equivalence proofs.

4 Netlist patch
===============

At each level the patch is confined to the tag decode:

1. The release 1.1 routed netlist is simulated on 4,096 vectors of bytes 12
   and 13 of the decode's register, every other register, input and macro
   output random. Half the vectors take each byte from 0x81, 0x00, 0x88,
   0xA8, 0xB5 or a random value, and half hold a whole tag (0x81 0x00,
   0x88 0xA8 or 0x88 0xB5), in half of them with one of its 16 bits
   flipped. Every net that equals the 0x81 0x00 match on every vector, or
   its complement, and whose driver is not a buffer or inverter of another
   such net, is a cut.
2. In the patched synthesized netlist the same simulation finds the net of
   the new decode (0x81 0x00 or 0x88 0xA8). Its fan-in cone back to the
   register outputs is the new logic, a dozen gates at most.
3. The cone is copied into the routed database, with new instance and net
   names, and every load of every cut moves to the copy, through an
   inverter where the senses differ. Gates that then drive nothing are
   removed and listed in the sign-off configuration's frozen exceptions.
4. Nothing else of the netlist changes. Registers, scan chains, clock gates
   and the clock tree are untouched.

5 Layout
========

Each level's ECO is one scripted stage on its routed database, the
partition first and then the top:

1. The DEF of the start database must match the hash of release 1.1's in
   ``eco/base.sha256``, or the stage does not run.
2. Every start cell is locked. Each new cell aims at the centre of the
   removed gates, which release 1.1's placer put between the register and
   the decode's loads, and takes the nearest run of fill and freed sites in
   a row that is wide enough. Only the filler cells under it are removed.
3. The wires of every net whose pins changed are removed, and the router
   runs an incremental global route and a detailed route within the
   level's routing layers. The partition's spine bands are obstructions of
   its database.
4. Every path through a rerouted net is reported on the extracted wires at
   SS and FF. Repair runs only where such a path misses its margin, and may
   size and buffer only the patch's cells and nets. New and resized cells
   then go into fill again, their nets are routed again, and the paths are
   reported again. A miss left stops the stage.
5. The release's own final stage fills the gaps, traces the scan chains
   and writes the database, DEF, netlist and SPEF. The partition's abstract
   and timing views are written from its ECO database, one corner a
   session, and the top's ECO starts only when the new abstract equals
   release 1.1's byte for byte.

The partition is one master placed four times, so its patch is made once.
The top's GDS merges the ECO'd partition's GDS. GDS streams are not byte
stable, so the partition's GDS is streamed once, and the top's sign-off
reads the same file that the partition's ECO sign-off judged.

6 Targets and checks
====================

The ECO's own targets are cells_added of at most 100 and cells_moved of 0
at each level. Every target of release 1.1 is held. Each ECO has its own
sign-off configuration (igb_port_eco, igb_top_eco) with the locked limits of
its level, a design description of the patched RTL and testbench, the
patched netlist as the synthesized reference, and a frozen table whose start
is the release 1.1 routed DEF and whose kept items are placement,
clock_tree, pins, pin_order and outline.

The testbench patch teaches the reference model and stimulus the rule and
adds the runs below, which the sign-off configurations give in one
simulation with the config run. Equivalence is proved at each level
between the ECO'd netlist and the patched RTL, and register by register
against the patched RTL's synthesized netlist. The register-by-register
proof against release 1.1's synthesized netlist must end not equivalent on
the registers that the decode feeds and nowhere else. The project's own
checks run on the ECO'd layouts (``make eco-checks``).

================================ ==============================================
Run                              Content
================================ ==============================================
service tag classes              S-tagged frames of both classes on every port,
                                 under CLASS_MAP values that tell them apart
service tag configuration        S-tagged writes and reads on port 0 at every
                                 target, each read back, other registers
                                 unchanged
double tag                       0x88A8 then 0x8100, class from the outer PCP
customer tag, 0x88A8 at byte 16  class from the customer tag, not a request
service tag on ports 1 to 3      0x88B5 requests discarded
service tag runts and trims      S-tagged runts and trimmed frames
requests under pressure          requests behind either tag while their class
                                 trims and while their queue has no free
                                 descriptor, each carried out
offset decoys                    reads whose TCI makes a top that reads byte 14
                                 answer another address
================================ ==============================================
