..
   ==========================================================================
   specification.rst
   Function, floorplan and clocking of Guingamp-IGB
   ==========================================================================

=============================
Guingamp-IGB specification
=============================

1 Design
========

Guingamp-IGB is a four-port 200GbE oversubscription ingress buffer for
ASAP7 at 1.125 GHz. Each port partition takes its MAC's 256-bit receive
stream, moves it onto the core clock, checks the FCS, splits off the first
64 bytes as the header and assigns one of two classes. The top stores frame
bodies in eight per-port, per-class FIFOs in sixteen payload banks, keeps
headers and descriptors, and sends headers ahead of bodies on a 512-bit
egress link with credit return. When a class's body FIFO is above its
threshold, the body is trimmed and the header goes forward alone with a trim
flag, the original length and a recomputed FCS. The link carries 576 Gb/s
against 800 Gb/s offered.

The design is built in two levels, listed below. The partition is hardened
once and placed four times.

================ ========== ====================== ===========================
Level            Module     Instances              Clocks
================ ========== ====================== ===========================
Port partition   igb_port   u_port0 to u_port3     core_clk, rx_clk
Top              igb_top                           core_clk, rx_clk_0 to 3,
                                                   scan_clk
================ ========== ====================== ===========================

The RTL of both levels is frozen as of commit f11447b, the last change
under rtl/ before the first layout pass of both levels. From then on an RTL
change must name its reason in its commit message: a sign-off or run
report, a design review finding or a failing test.

The ports, the link and egress formats, the registers and the reset
behaviour seen at the ports are stated in *Guingamp-IGB interface* and are
not repeated here. Queue q serves port p and class c, with q = 2p + c, and a
cell is 32 bytes. Cycle numbers below count core_clk cycles unless marked
as rx_clk cycles.

2 Port partition
================

2.1 Units
---------

A frame passes the units below in order. Beats arrive at most once per
rx_clk cycle, and the core side reads at most one beat per core cycle,
1.44 times the MAC rate.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Unit
     - Clock
     - Function
   * - rx capture
     - rx_clk
     - Registers the MAC stream at the pins. Drops a frame whole when its SOP
       finds fewer than 8 free FIFO entries or the core side not ready. An
       open frame always leaves one entry free for its end. A frame that
       would take that entry before its EOP, or that passes 16,383 bytes, is
       closed there with a cut entry, and the rest of it is dropped.
   * - rx FIFO
     - both
     - 64 beats in four fakeregfile_64x64 side by side (write on rx_clk,
       read on core_clk). The sideband (sop, eop, error and the byte count
       less one) is held in 64 x 8 flops, and one code that no accepted beat
       uses marks a cut. 7-bit Gray pointers cross through two-flop
       synchronizers.
   * - CRC
     - core_clk
     - CRC-32 of a full beat in one cycle. The EOP beat passes a pipelined
       cascade of 16, 8, 4, 2 and 1 byte steps, each applied when its bit of
       the byte count is set, and the residue is checked in the next cycle.
       The CRC of frame bytes 0 to 63 is kept for the header status.
   * - parser
     - core_clk
     - Beats 0 and 1 form the header. The class comes from the VLAN PCP
       through CLASS_MAP, or CLASS_MAP bit 8 when untagged. A customer tag
       (0x8100) and, from release 1.2, a service tag (0x88A8) are read. EtherType 0x88B5
       marks a configuration request. A frame ended by its own EOP before
       64 bytes is a runt, and an SOP inside a frame closes the open frame
       as cut.
   * - trim
     - core_clk
     - Samples lnk_above[class] when beat 0 is classified. A trimmed frame
       sends no body beat.
   * - header buffers
     - core_clk
     - Five 512-bit buffers, each holding one frame's header and status from
       beat 0 until its second header beat moves on the link.
   * - link
     - core_clk
     - Sends the reservation, body beats and header beats of section 2.4,
       from registers at the east edge.
   * - statistics and registers
     - core_clk
     - CLASS_MAP and the seven counters, on the register bus. The rx side
       keeps the 32-bit drop count, which resets with core_rst_n alone,
       crosses to core_clk whole as a Gray count and is read as RX_DROPS.

2.2 rx side pipeline
--------------------

The rx side handles one beat per rx_clk cycle, as below. Cycle r0 is the
cycle in which the beat is at the MAC pins.

======== ================================================================
rx cycle Step
======== ================================================================
r0       beat at the pins, captured in the input register at the end
r1       frame state and SOP check against the synchronized read
         pointer, then the macro, the sideband and the write pointers
         written at the end of the cycle
======== ================================================================

The Gray write pointer changes at the edge that writes the macro, and the
core side sees it two core edges later at the earliest, so a beat is in the
macro before it can be read.

2.3 Core side pipeline
----------------------

The core side is paced by the FIFO read. The table below follows a
64-byte frame whose two beats are read back to back, with cycle 0 the cycle
in which beat 0 is in the FIFO read register. The Gray write pointer needs
two core cycles through its synchronizer before a beat can be read.

====== =============================================================
Cycle  Step
====== =============================================================
0      beat 0 in the read register (read address issued in cycle -1)
1      beat 0 parsed and written into a header buffer, CRC step, beat 1
       in the read register
2      beat 1 parsed, runt check, CRC step, class known and
       lnk_above[class] sampled
3      reservation on the link, EOP beat in the 16-byte step, CRC of
       bytes 0 to 63 final
4 to 7 8, 4, 2 and 1 byte steps
8      residue check, status register loaded
9      header beat 0 on the link
10     header beat 1 and status on the link, buffer freed when it moves
====== =============================================================

The EOP beat always passes all five cascade steps, so the status is ready
seven cycles after the EOP beat is read, whatever its byte count. A body beat
read in cycle k is on the link in cycle k + 2 unless the link register is
held.

2.4 Header buffers and link
---------------------------

The partition sends, for each frame of 64 bytes or more that it does not
drop at SOP, one reservation when beat 1 has been parsed, its body beats as
they arrive (beats 2 onwards, none when trimmed or a configuration request),
and its two header beats once the status is known. Reservations and headers
go out in frame order. A reservation waits until the previous frame's last
body beat has moved, and a waiting header beat goes ahead of a body beat of
a later frame. Body beats of a later frame may pass an earlier frame's
header. The top matches them as stated in *Guingamp-IGB interface*,
section 6.1.

A buffer is held about 11 cycles for a 64-byte frame (section 2.3), plus
any cycles in which lnk_ready is low. At the 390 Mpps that the MAC bus
carries back to back (a frame every 2.88 core cycles) four buffers are
busy, and the fifth absorbs about three cycles of lnk_ready low per frame.
Three buffers would serve 3 x 1125 / 11 = 307 Mpps.

When rx_rst_n falls, the core side sees it through its synchronizer, stops
reading, and reloads its read pointer once the rx side's Gray pointer has
returned to zero. A frame that was being read is closed as cut. If it was
already reserved, both its header beats are sent with the cut bit, so that
the top's reservation is completed.

3 Top
=====

3.1 Units
---------

The top's units are listed below in data-flow order.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ingress, one per partition
     - Link input register, reservation FIFO, beat-0 stage and the header
       request register.
   * - admission
     - One admission per cycle, round-robin over the four request
       registers. Writes the header at a + 4 and completes the descriptor.
   * - write scheduler and crossbar
     - Places body cells in their FIFO's next bank pair, resolves conflicts
       with reads and between partitions.
   * - payload
     - PAYLOAD_BANKS fakeram_256x128 (16, even, 12 to 20 accepted).
   * - body FIFO control
     - Head and tail of the eight FIFOs, lnk_above.
   * - header store
     - Four fakeram7_64x256 as two pairs of 64 x 512 bits.
   * - descriptor queue
     - One fakeregfile_128x64 holding eight queues of 16, with each queue's
       head descriptor in flops.
   * - grant loop
     - Picks one flit a cycle against registered busy state and credits.
   * - egress
     - Two address stages, macro read, pair select, output register, credit
       counter.
   * - configuration
     - Carries out configuration requests from port 0 and queues read
       responses.

3.2 Ingress and reservation FIFO
--------------------------------

Each ingress registers its partition's link at the partition's east edge,
with a skid register behind the link register. A reservation pushes an
entry onto the partition's reservation FIFO. The FIFO has five entries,
one for each header buffer of the partition, because a frame holds its
buffer from beat 0 until its header has left, so a reservation never waits
for a header queued behind it. The entry of a data frame takes the next
descriptor slot of queue 2p + c when fewer than 16 are in use, and is
marked no-room otherwise. A configuration reservation takes no slot. Each
body beat is a cell of the newest entry. Header beat 0 waits in the beat-0
stage, and header beat 1 loads the request register with the whole header
and status, which completes the oldest entry. A header whose entry is
no-room is dropped at the ingress and requests no admission.

lnk_ready is a register output. It falls when the skid register is taken,
which happens when the item in the link register cannot move: a second
header beat while the request register is full, a body cell that waits in
the write scheduler, or a reservation while the reservation FIFO is full.
It is low during core reset.

A body cell of a no-room entry is not placed. A body cell that finds its
FIFO full marks the entry trimmed at the top, and no later cell of that
frame is placed. A frame's cells are therefore contiguous and in
descriptor order within its FIFO, and no tail pointer moves back.

3.3 Admission
-------------

Admission decides in cycle a, round-robin over the requests. The request
register holds the header until the header store's write data register has
taken it. The outcome follows the status, as below.

================================ ==========================================
Request                          Outcome
================================ ==========================================
good frame                       header written at a + 4, descriptor
                                 completed at the end of a + 1
FCS error, MAC error or cut      discard descriptor, no header write
configuration, port 0, good      passed to the configuration unit
configuration, port 0, errored   dropped
configuration, ports 1 to 3      dropped
================================ ==========================================

The pair of the header write is registered at the end of a, so the grant
loop skips a header in that pair in cycle a + 1. A header granted in
a + 1 is read from the macros in a + 4, which is why the write is delayed to
that cycle. The descriptor reaches the grant loop in a + 2 at the
earliest, and a header granted then is read in a + 5, after its write.

3.4 Write scheduler, crossbar and payload placement
---------------------------------------------------

Bank pair j is banks 2j and 2j + 1, which hold the two 128-bit halves of a
cell. With P = PAYLOAD_BANKS / 2, FIFO q = 2p + c of partition p and class
c starts at pair s, and its cell i is placed as follows.

.. code-block:: text

   s    = (c * (P div 2) + p * (P div 4)) mod P
   pair = (i + s) mod P
   row  = 32q + ((i + s) div P) mod 32    (i counted modulo 32P)

A FIFO holds 32P cells (256 cells, 8 KB, at 16 banks). Consecutive cells lie
in different pairs, so the egress can read two cells of one queue in one
cycle. Each bank does one read or one write per cycle.

The start pairs keep FIFOs that fill at one rate apart. Partitions that
receive alike from reset write on pairs a quarter of the pairs apart (two
at 16 banks) rather than on one pair, where they would lose to each other
cycle after cycle. The two classes of
a partition start half the pairs apart, because the egress reads one class
of a partition while that partition writes the next frame into the other,
at about the same rate. With a common start the read pairs and the write
pair advance in step and meet again and again. Section 11 gives the
figures.

A body cell in the ingress register in cycle m - 2 has bank cycle m. Its
pair is registered in m - 3, from the item that the ingress register takes
and the tail that the placement of m - 3 leaves, so that the pair
arbitration starts from flops. In m - 2 the scheduler places the cell in
its pair unless another partition's cell takes that pair or the pair's
write register still holds a cell. Writes
from two partitions into one pair are resolved round-robin, a write held
from the cycle before going first, and the loser is retried in the next
cycle. A placed cell leaves the ingress register at once. Placed writes
and granted reads are loaded into the banks' input registers at the end
of m - 2, and the banks sample them at the edge that starts m.

Each pair selects its write data from the four partitions in m - 2 and
loads it into a write data register of its own at the end of m - 2,
together with the banks' input registers. The select follows the
partition that wins the pair, so it does not wait for the check of the
write register. The register stands between the crossbar and the banks,
so the bank's setup is met from a register near its pins rather than
through the crossbar (run top_signoff_01: bank writes through the
crossbar missed setup by 188 ps at SS).

The write register also holds a cell whose pair the grant made in m - 3
reads in bank cycle m. The cell then waits there, and the pair is loaded
into the registered bank-busy vector at the end of m - 2. The grant loop
skips busy pairs from m - 1 onwards, and those reads reach the banks from
m + 2. The grant of m - 2 was made before the busy bit was set, so the
cell can wait a second time at m + 1. It is written at m + 2 at the
latest, and waits at most two cycles. While it waits, its pair takes no
new cell. A read therefore never holds a partition's link. The link stops
only in a cycle in which its cell loses the pair to another partition's
cell, or finds the pair's write register still holding a cell.

3.5 Body FIFO control
---------------------

Each FIFO keeps a head and a tail position, (i + s) mod 32P of section 3.4,
with a wrap bit, and both start at s after reset. The tail moves when a cell is placed and the head when the egress reads a cell
or retires a frame's cells. lnk_above[c] of partition p is registered, and
is high while FIFO 2p + c holds more than THRESHOLD_c cells or more than 8
of its 16 descriptors are in use. A trimmed frame still takes a
descriptor and frees it only after the bodies queued ahead of it have
left, so a queue under overload gains up to four more descriptors after
lnk_above rises (run rx_drop_02). The limit of 8 leaves room for them. A
write to THRESHOLD_c is compared from the next cycle. The thresholds must stay below 32P, or only the full FIFO
trims.

3.6 Header store and descriptor queue
-------------------------------------

The header store holds 128 headers in two pairs of fakeram7_64x256, each
row of a pair holding one 512-bit header. Header slot s (0 to 15) of queue
q is placed as follows, so that the consecutive headers of a queue
alternate between the pairs.

.. code-block:: text

   pair = s mod 2
   row  = 8q + (s div 2)

The descriptor of slot s of queue q is word 16q + s of the
fakeregfile_128x64. It is written once, at admission, so the single write
port takes at most one write per cycle. A frame's cells start at its
FIFO's head when it reaches the head of its queue, so the descriptor keeps
only their end. The fields are given below.

====== ===========================================================
Bits   Field
====== ===========================================================
13:0   frame length in bytes
14     trim (in the partition or at the top)
15     discard
25:16  end, the FIFO position after the frame's last placed cell
57:26  CRC-32 of frame bytes 0 to 63
63:58  zero
====== ===========================================================

Each queue's head descriptor is held in flops. The next one is read in the
cycle after the grant that finishes the previous frame, and is in the head
flops two cycles after that grant. A completion of the slot being read is
forwarded into the head flops.

3.7 Grant loop
--------------

In one cycle the grant loop picks, in order of precedence, a configuration
response, else the first queue after its pointer with a header ready, else
the first queue after its pointer with a body flit ready, and moves the
pointer past the granted queue. A flit needs one free credit. The
conditions use registered state only, as below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Flit
     - Ready when
   * - header
     - The head descriptor is complete, not a discard, its header not yet
       sent, and its slot's pair differs from the registered admission pair.
   * - body, two cells
     - The header has been sent, two or more cells remain, and both cells'
       pairs are clear in bank-busy.
   * - body, one cell
     - One cell remains, or the second cell's pair is busy, and the first
       cell's pair is clear.
   * - retire
     - The head descriptor is a discard. The head of its FIFO moves to the
       descriptor's end beside any grant of the cycle, and no flit or credit
       is used.

A trimmed frame's header grant also moves the FIFO head to the end of the
cells that were placed before the top trimmed it. A frame's last cell,
placed from the ingress register in cycle x, is written by x + 4. Its header is
admitted in x + 3 at the earliest, and the frame's first body read reaches
the banks no earlier than x + 9, so a body read never overtakes its write.

3.8 Egress pipeline and credits
-------------------------------

A grant in cycle t is on the link in t + 4, as below.

====== ==================================================================
Cycle  Step
====== ==================================================================
t      grant, pointer and head update, credit taken, grant register
t + 1  rows and pairs from the placement formulas, writes placed
       around them, macro input registers loaded
t + 2  macro inputs held, sampled at the edge that ends the cycle
t + 3  read data 218 ps after that edge, pair select, egress output
       register
t + 4  flit on fab_tx
====== ==================================================================

A header granted in t is followed by its first body cell, granted in
t + 1, on the link in t + 5, within the bound of six cycles.

The credit counter starts at CREDIT_POOL. It falls by one with each grant
and rises by one a cycle after fab_credit_valid is captured in its input
register. With the fabric returning each credit one cycle after its flit,
about seven flits are in flight, well inside the 32 of the reset pool.
Credits returned during core reset are ignored.

3.9 Configuration unit
----------------------

The configuration unit takes one request at a time from admission. It reads
the operation, target, address, tag and write data from the header at the
offsets of *Guingamp-IGB interface*, section 5.1. Targets 0 to 3 are
reached through the register bus of that partition, with at most one access
every four cycles. Target 4 is the top's registers, held in this unit.
Addresses that a target does not list read 0 and ignore writes. A read
response waits in a four-entry queue for the grant loop. When the queue is
full, the unit takes no request, and admission keeps the next configuration
request in its register. A response leaves only with a free credit, so a
write of 0 to CREDIT_POOL is ignored. A pool of 0 would keep a full queue
full, and the write that restores the pool could never be taken.

4 Memories
==========

Each SRAM is reached through the wrapper named below. Access time, setup
and hold come from the kit's abstract models, which have a single typical
corner (0.7 V, 25 C), so figures that rest on them are estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 22 16 18 22

   * - Macro
     - Wrapper
     - Count
     - Size
     - Use
   * - fakeregfile_64x64
     - igb_ram_rf64
     - 4 a partition
     - 8.36 x 28 um
     - rx FIFO (write rx_clk, read core_clk)
   * - fakeram_256x128
     - igb_ram_sp256x128
     - PAYLOAD_BANKS at the top
     - 16.72 x 84 um
     - payload banks
   * - fakeram7_64x256
     - igb_ram_sp64x256
     - 4 at the top
     - 33.25 x 46.8 um
     - header store
   * - fakeregfile_128x64
     - igb_ram_rf128
     - 1 at the top
     - 8.36 x 33.6 um
     - descriptor queue

At 16 payload banks the design holds 37 macros, 16 in the partitions and 21
at the top. Each macro clock pin is gated by the macro's own enable
(section 5.5). Each model gives 218 ps access and 50 ps setup and hold at each
input.

5 Clocking
==========

5.1 Clocks
----------

The clocks are listed below. The rx clocks are asynchronous to core_clk and
to each other.

========== ========== =========== ==================================
Clock      Frequency  Period      Source
========== ========== =========== ==================================
core_clk   1.125 GHz  0.8889 ns   chip PLL
rx_clk_N   781.25 MHz 1.28 ns     MAC N
scan_clk   100 MHz    10 ns       tester, shift mode only
========== ========== =========== ==================================

scan_clk enters each functional tree through one igb_clock_mux at the
tree's root, five in all (core_clk and the four rx clocks), selected by
scan_mode. Each rx clock's mux stands beside its port. The core clock's
mux stands at the die centre, fed from its port in the south middle, so
that no branch of the tree, the macros' branch included, starts by
crossing the die. Each rx mux takes scan_clk on a buffer chain of its own
along the south and edge channels, delayed so that in the shift mode its
partition's rx_clk pin comes level with the core_clk pins. A partition has no scan clock port. Its shift-mode
constraints name the clock on both of its clock ports scan_clk.

5.2 Modes
---------

The two modes are set by case analysis, as below.

====== ========= ======= =====================================
Mode   scan_mode scan_en Clocks timed
====== ========= ======= =====================================
func   0         0       core_clk, rx_clk_0 to rx_clk_3
shift  1         1       scan_clk
====== ========= ======= =====================================

5.3 Insertion delay and skew
----------------------------

Insertion delay is split between the levels as below. The partition's
share is met by the partition's tree, and the top's share is the tree from
the port to the partition's clock pin.

=========== ============ ================= =============== ==========
Clock       Root         To partition pin  Inside          Total
=========== ============ ================= =============== ==========
core_clk    die centre   380 ps            215 ps          595 ps
rx_clk_N    die edge     100 ps            250 ps          350 ps
=========== ============ ================= =============== ==========

Skew outside scheduled groups is at most 80 ps within a partition and
100 ps through the hierarchy. The top's registers are balanced to the
partitions' flops within that figure, because the link and register bus
cross between them on core_clk.

5.4 Scheduled groups
--------------------

A macro input needs 50 ps of hold at both corners. The top has about
3,400 macro input pins, and an SDFH flop gives about 34 ps clock to QN at FF
(estimate), so two delay buffers a pin would put hold repair at about 14%
of the top's cell area against its 10% budget. The macros of each level
are therefore clocked early as one group (finding R10 of *Design review*),
which covers their input hold and adds the offset to the read paths. The
groups are listed below, and the achieved offset must agree with the target
within 20 ps at SS and at FF.

.. list-table::
   :header-rows: 1
   :widths: 14 12 30 10 10 24

   * - Group
     - Level
     - Members
     - SS
     - FF
     - Reason
   * - port_macros
     - igb_port
     - wclk and rclk of the four fakeregfile_64x64
     - -80 ps
     - -45 ps
     - macro input hold, FIFO read margin
   * - top_macros
     - igb_top
     - clk of the 21 macros
     - -80 ps
     - -45 ps
     - macro input hold, payload read margin

At FF a register's 34 ps from clock to QN plus the 45 ps offset covers 50 ps of
hold and 8 ps of uncertainty. Write and address setup into the macros is
checked with the offset, and their input registers stand beside the macro
pins. The hold repair that remains must stay under 8% of cell area in a
partition and 10% at the top. No offset exceeds 150 ps.

The groups are measured at the macro clock pins, behind their gates
(section 5.5). A branch is first set in steps of one delay buffer, 12 to
46 ps, and its driver and gates then take the threshold flavour (SLVT, LVT
or RVT) that lands the group nearest its target, in steps of 3 to 12 ps.
The partition sets its flavours at the tree stage, on the global routes and
on the extracted wires, the top at the tree stage and on the extracted
wires.

5.5 Clock gates
---------------

Every clock gate is an igb_clock_gate, a wrapper of the kit's ICG cell with
scan_en as its test enable. The gates of each level are listed below. A
register gate opens while its domain's synchronized reset is asserted
(section 6). An SRAM gate has its reset input tied low, because the SRAMs
have no reset.

============ ================================== ===== ==============================
Level        Gates                              Count Enable
============ ================================== ===== ==============================
igb_port     rx FIFO wclk, one a macro          4     wr_en, the macros' wen_in
igb_port     rx FIFO rclk, one a macro          4     rd_en, the macros' ren_in
igb_port     rx FIFO sideband entries           64    write of the entry
igb_port     header buffer halves               10    header write of the half
igb_port     link queue entries, out, skid      6     push of the entry, move, load
igb_port     CRC stage data (data1)             1     tail_valid
igb_port     header CRCs (st_hcrc)              5     hcrc_valid of the buffer
igb_top      payload bank clk, one a macro      16    bank_enable of the pair
igb_top      header store clk, one a macro      4     pair_enable of the pair
igb_top      descriptor store wclk and rclk     2     complete_valid, read_enable
igb_top      payload write data, one a pair     8     place_valid of the pair
igb_top      header write stages                2     write_header_valid, write_valid
igb_top      head descriptors, one a queue      8     bypass or read of the queue
igb_top      ingress registers, four a unit     16    load of the register
============ ================================== ===== ==============================

The partition holds 94 gates and the top 56, of which 54 gate SRAM pins in
all. An SRAM gate's enable is the signal on the macro's own enable pin in
the same cycle. An SRAM writes and updates its read data only with that
enable high at an edge, so a cycle without an edge equals one with the
enable low, and the ports and the SRAM contents are those of a design
without these gates (*Project checks*, the lockstep comparison). The
gated data registers hold their value on idle cycles where they loaded
zero before, and are read only when their valid or write bit is set.

In the layout each SRAM gate is sized to ICGx4 and stands beside its pin,
which it drives in place of the pin's driver, with its clock input on the
level's early macro branch. Its enable is timed against the gate's clock
pin, one gate delay ahead of the macro pin, and with the gate's setup of
55 to 80 ps in place of the macro's 50 ps. A register gate is a sink of
its level's tree and is balanced with the flops.

The enables' duty on the sustained workload (run power_01) sets what the
gates save. The partition's read enables are high 51.9% of the time and
its write enables 74.8%, the payload banks' 38.7% and those of the header
store and descriptor queue about 4%.

6 Resets
========

Each level synchronizes each reset in each domain that it reaches
(igb_reset_sync, asynchronous assertion, release after two flops). Other
registers reset synchronously, because the kit's scan flops have no
asynchronous reset, and the data synchronizers have no reset. Wide data
registers whose contents are read only under a valid bit (link and skid
data, the beat-0 stage, the request register, write data, header write
stages and head descriptors) have no reset, and their valid bits do. This
saves about 8,000 cells at the top, and the four-state reset simulation
checks that no control output is unknown after reset.
igb_clock_gate opens while its domain's synchronized reset is asserted, so
gated registers reset too. The reset synchronizers are the only registers
outside the scan chains.

The effect of each reset alone is stated in *Guingamp-IGB interface*,
section 7. When rx_rst_n_N is asserted, MAC side N resets except for its
input register and drop count, which reset with core_rst_n alone so that
the frames it drops meanwhile are counted. The core side of partition N
drops the frame it was reading and reloads its read pointer (section 2.4).
When core_rst_n is asserted, the top and the core sides of all partitions
reset, all queues empty, the credit pool restarts full, and each MAC side
resets its FIFO write side, restarts its drop count and drops frames until
its SOP check finds the core side ready again.

The minimum length of each reset follows from the longest chain of events
that it must complete while asserted. Both chains are counted below in
series, with a full cycle of phase uncertainty at each crossing, which
bounds them from above.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - rx_rst_n_N
     - core_rst_n
   * - registers of the reset's domain reset (synchronizer, clock gate, first
       edge)
     - 2 rx_clk
     - 2 core_clk
   * - reset seen in the other domain and acted on
     - 2 core_clk
     - 2 rx_clk
   * - write pointer at zero, Gray pointer through the core-side
       synchronizer
     - 3 core_clk
     - 3 core_clk
   * - read pointer reloaded, Gray pointer through the rx-side synchronizer
     - 3 rx_clk
     - 3 rx_clk
   * - total in series
     - 6.4 + 4.4 = 10.8 ns
     - 4.4 + 6.4 = 10.8 ns

The minimum length of each reset is 41 ns (32 rx_clk cycles, 46 core_clk
cycles). This is about four times the longest chain, so that one figure
covers a reset asserted in any cycle of a transfer between the clocks,
from any start state, without recounting when a pipeline changes. After
release, a MAC side drops an SOP in the first 3 rx_clk cycles and accepts
one from the fourth cycle after rx_rst_n_N rises. After core_rst_n rises it
drops an SOP in the first 3 cycles and accepts one from the eighth, and in
between either outcome is allowed, because the core side's ready
indication crosses two clocks on its way back (the window is stated in
*Guingamp-IGB interface*, section 7).

7 Scan
======

Every register except the reset synchronizers is on a scan chain. A chain
holds one clock domain of one level and at most 550 flops, so no shift path
crosses between trees that are not balanced to each other. The top's 24
chains hold about 515 flops each since the pairs' write data registers
were added. The chains are
listed below.

============ ========= ============================= ==============
Level        Chains    Domain                        Top ports
============ ========= ============================= ==============
igb_port N   2         rx_clk                        16N, 16N + 1
igb_port N   14        core_clk                      16N + 2 to
                                                     16N + 15
igb_top      24        core_clk                      64 to 87
============ ========= ============================= ==============

The scan flops are SDFH cells, which have only QN, so each flop inverts and
a chain's output is its input inverted once per flop. Clock gates
(igb_clock_gate, section 5.5) take scan_en as their test enable and are
open in shift mode, the SRAM gates too. scan_en is distributed through a buffer tree in each level.

8 Floorplan
===========

8.1 Partition
-------------

The partition is a 2:1 rectangle, twice as tall as wide, about 65 x 130 um
at 53% starting utilization (section 10.1). The four FIFO macros stand in a
column 8 um from the west edge with their pins facing east. The MAC bus
crosses the column on M6 from its input buffers to the rx capture logic
beside the macro pins. The core pipeline runs east to the link pins at about
50% utilization. Signals route on M1 to M6. The pins are placed by edge as
below.

====== =================================================
Edge   Pins
====== =================================================
west   mac_*, rx_clk
east   lnk_*, cfg_*, core_clk
south  core_rst_n, rx_rst_n, scan_en, scan_in, scan_out
north  none
====== =================================================

A third of the M6 tracks carry no partition wire and are left to the top's
egress spine. They lie in stripes spread over the full height, between the
partition's M6 straps, which with the supply pins are also spread over the
full height. At 64 nm pitch a 130 um partition has about 2,030 M6 tracks, so
the spine gets about 670, enough for the 582 egress outputs.

8.2 Top
-------

The top is estimated at 340 x 285 um, north up. P0 above P1 stand on the
west edge and P2 above P3 on the east edge, mirrored about the y axis, so
each MAC edge lies on a die edge and each link edge faces the center. A
channel between partitions, or between a partition and the die edge, is at
most 12 um wide. The regions are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Region
     - Contents
   * - center, two rows
     - Payload banks as facing pairs (each row about 182 x 84 um), each
       pair's pins on a shared logic column with its write data register
       and read select.
   * - above the banks
     - Header store and descriptor queue.
   * - band under the north edge
     - Grant loop, egress address stages and output registers.
   * - beside each partition's east or west edge
     - That partition's ingress registers and register bus registers.
   * - north edge
     - Fabric pins, spread along the whole edge.
   * - south edge
     - core_clk at the middle, resets and scan ports.
   * - die edge beside partition N
     - macN_* and rx_clk_N.

The egress spine runs east and west from the output registers over P0 and
P2 on their reserved M6 tracks and reaches the pins on M7. The top routes
signals up to M7.

8.3 Spare cells
---------------

From release 1.3 both levels carry clusters of spare cells, so that a fix
found later can be made in the metal layers alone. The spares are added by
a stage of their own on the routed databases of release 1.2, and every
cell of release 1.2 keeps its place. Each cluster holds the cells below,
with every input tied low by one tie cell of its own and every output open.

========== ===================== ===== ====== ===========================
Kind       Cell                  Count Inputs Use in a fix
========== ===================== ===== ====== ===========================
inv        INVx2_ASAP7_75t_L     2     1      inversion, a second stage
buf        BUFx2_ASAP7_75t_L     1     1      delay or a long leg
nand       NAND2x1_ASAP7_75t_L   1     2      qualifier, decode
nor        NOR2x1_ASAP7_75t_L    1     2      qualifier, decode
and        AND2x2_ASAP7_75t_L    1     2      enable
or         OR2x2_ASAP7_75t_L     1     2      merge of two conditions
xnor       XNOR2x1_ASAP7_75t_L   1     2      compare of one bit
aoi        AOI22x1_ASAP7_75t_L   1     4      select of two inputs
oai        OAI22x1_ASAP7_75t_L   1     4      select of two inputs
flop       SDFHx1_ASAP7_75t_L    1     3      a register stage
one        TIEHIx1_ASAP7_75t_L   1     0      a constant one
(tie)      TIELOx1_ASAP7_75t_L   1     0      holds the 24 inputs above
========== ===================== ===== ====== ===========================

A cluster thus holds 12 spares and one tie cell, 1.458 um2 in all, and a
reach cluster (below) holds no flop. The gates are the LVT flavour at x1
or x2, so that a fix on a setup-critical path is not slower than the RVT
logic that it joins. The flop is the scan
flop that the chains use. The families are those that a small fix needs
and that synthesis uses most at both levels, where AO and OA cells, XOR
and XNOR cells and two-input gates lead after the inverters and buffers.

The spare flop is the one cell that is connected beyond its cluster. Its
D, SI and SE pins are tied low, so it lies on no scan chain, and its QN
is open. Its CLK pin is on a leaf of the clock tree, so that a fix that
takes the flop adds no sink to the tree and leaves its balance as
measured. A flop with its clock tied would be an unclocked register in
timing. The flop takes the clock domain that most registers within the
radius share (the root of their tree and the clock gate that stops it, if
any), and the nearest leaf of that domain that clocks flip-flops alone.
Macro branches, which run early by the skew schedule (section 5.4), are
never used. A fix that uses the flop connects D and QN and leaves SE and
SI tied, so the chains and the test program stay as they are and the flop
is not scanned. Where that flop must be observed by scan, the fix
stitches it into the nearest chain and the test program changes with it.
A fix that needs the flop in another domain moves its CLK pin to a leaf
of that domain, which moves one sink between two leaves, and the skew of
both is then measured again.

The clusters stand on a grid over each level's standard-cell area, with
one more cluster at the median place of the registers of each unit where
a change is most likely. A grid centre on an SRAM or its halo moves to the
nearest free edge, one over a partition is dropped, and one within half
a pitch of a kept centre is dropped. Where a logic cell is still farther
than the radius less 5 um from every centre (at the die's edges and
corners, and beside the macro column of the partition), a cluster is
added at the farthest such cell, until none is left. These reach clusters
serve port buffers and the logic beside the macros, where no register lies
within the radius, so they hold no flop. Each spare takes the nearest run
of fill that is wide enough, so a cluster's cells lie within a few
micrometres of its centre. No spare lies in a macro halo, and none in a
partition. The plan of each level is given below.

===================================== ================= ================
Item                                  igb_port          igb_top
===================================== ================= ================
grid pitch, at most                   21.6 um           36.0 um
grid, kept of all                     18 of 3 x 6       49 of 11 x 8
focus clusters                        4                 4
reach clusters, without a flop        4                 17
clusters                              26                70
spares                                308               823
tie cells                             26                70
share of the level's cells            1.48%             1.49%
spare and tie area                    36.45 um2         95.86 um2
radius, along x plus y                27.0 um           45.0 um
===================================== ================= ================

The grid and focus clusters alone would be 1.1% of each level's cells. The
focus areas are the partition's frame decode (u_frame), CRC (u_crc), trim
(u_link.st_trim, u_frame.cur_trim, u_regs.trim) and register interface
(u_regs), and the top's admission (u_admission), grant loop (u_grant),
egress (u_egress) and configuration decode (u_config). The radius bounds,
for every logic cell of the level, the distance to the nearest spare of
each kind, and for every flip-flop the distance to the nearest spare flop.

The pitch follows from the wire that a fix adds at SS. A fix that takes
a spare at a distance d along x plus y adds about 2d of M2 and M3 wire,
at 0.173 fF/um. The first leg is driven by the logic's own gate, an x1
RVT gate at about 6.5 ps/fF, and the second by the spare, at about
2.6 ps/fF for the x2 inverters and buffer and about 5 ps/fF for the x1
gates. The wire thus costs 1.57 to 2.01 ps per um of d, 42 to 54 ps at the
partition's radius and 70 to 90 ps at the top's. Each spare gate in
series adds its own 15 to 32 ps at SS. A fix of one gate at the farthest
point of the partition therefore needs up to about 80 ps of setup slack at
SS, which all but 71 of its 14,733 endpoints have (run port_spare_01). A grid
of pitch p leaves no point farther than p from a centre, and the radius
of 1.25 p leaves room for the spread of a cluster's cells. The top's
units are wider and its paths between units longer, so its pitch is 36 um
and its radius 45 um.

The paths that a change most likely touches have less slack. The worst
path into the tag decode's registers holds +61.4 ps at SS in the
partition (into u_frame.cur_trim) and +40.5 ps at the top (into
u_admission.config_fields), so a fix there can put at most one spare gate
in series, taken from the nearest cluster, and a fix of more gates in
series on those paths is not a metal-only change (design review,
section 5, S1). A spare flop that drives an SRAM input needs a hold stage.
Beside the payload banks the flop's leaf and the bank's clock pin arrive
within a few picoseconds of each other at FF, so the flop's QN reaches the
macro's 50 ps hold window about 11 ps too early. The fix puts the
cluster's buffer and both inverters between the flop and the SRAM pin as
a hold stage and times the path at FF before it is taken (design review,
section 5, S2). Their delay on such a path has not been measured.

The spares fit the goals of release 1.1. At the partition the cell area
grows from 4,193.6 to 4,230.0 um2 against 4,250 um2, and at the top from
9,337.3 to 9,433.2 um2 against 9,500 um2 (runs port_spare_01 and
top_spare_01). A spare draws leakage alone, and its flop the clock power
of one sink. Wherever cells are counted (cell totals, cell area, power,
hold buffers and the SLVT share), spares and their tie cells are a class
of their own.

9 Power grid and IR drop
========================

The grid is built per level, as below.

========= ============ ===============================================
Level     Layers       Structure
========= ============ ===============================================
igb_port  M1, M2, M5,  cell rails, M5 straps, M6 straps that are the
          M6           supply pins, spread over the full height
igb_top   M1, M2, M5,  cell rails, M5 straps, M8 and M9 mesh, which
          M8, M9       reaches the partitions' M6 pins through stacked vias
                       and the macros' M4 rails through the M5 straps
========= ============ ===============================================

The grid is fed at the chip's bump array above the block, VDD and VSS each
on a 40 um pitch, and each bump feeds the grid over its 16 um pad footprint
on M9. M9 is widened over the payload banks, whose 128 mW in about
2 x 182 x 84 um is the densest area of the block (about 4.2 W/mm2).

The static IR drop limit of 3% per rail is shared between the levels, since
their drops add. The shares and the macro powers assumed are listed below.

========= ======== ===========================================
Level     Share    Macro power assumed
========= ======== ===========================================
igb_port  0.5%     3 mW per fakeregfile_64x64
igb_top   2.5%     8 mW per fakeram_256x128, 6 mW per
                   fakeram7_64x256, 3 mW per fakeregfile_128x64
========= ======== ===========================================

10 Budgets
==========

10.1 Cells and outline
----------------------

The first plan gave 24,000 cells per partition and 20,000 at the top,
116,000 placed in all and 44,000 unique. The routed layouts of release 1.1
hold 22,612 cells in the partition (run port_route_05) and 60,012 at the
top (run top_route_16), which is 150,460 placed in all and 82,624 unique.
These figures are now the planned size. The spares of release 1.3
(section 8.3) bring the partition to 22,955 placed cells and the top to
60,910 (runs port_spare_01 and top_spare_01), and the ECO of release 1.4
brings the top to 60,990 (run top_fix_01). Release 1.5's new top holds
59,978 with its spares (run top_relayout_02). A level's cells are its standard
cells without fill and tap cells, and the top's count leaves out the
partitions.

The top's synthesized netlist holds 38,095 cells, so the logic itself was
planned about 18,000 cells short, mainly in the payload crossbar and the
four ingress units (run synth_01). PAYLOAD_BANKS moves it by about 620
cells a bank, from 35,970 at 12 banks to 40,929 at 20, and is set at 16.
``make cell-breakdown`` sorts every cell of a level's final database into
the classes of *Project checks*, section 6. The breakdown of the runs
named above is given below, with that of release 1.0 (runs port_route_04
and top_route_15) beside it.

============================== ============= ============= ============== ==============
Class                          Partition um2 Partition um2 Top um2        Top um2
                               1.0           1.1           1.0            1.1
============================== ============= ============= ============== ==============
logic from synthesis           3,784.6       3,740.2       7,494.2        7,212.4
tie cells                      11.4          11.4          3.1            3.1
scan distribution              28.4          28.2          107.0          65.1
port buffers                   47.0          46.7          153.1          127.8
clock tree                     73.4          71.6          163.2          170.3
hold buffers                   218.1         215.3         606.8          582.1
repair buffers and inverters   73.9          67.5          1,801.0        1,176.2
logic rebuilt by setup repair  13.2          11.9          0.0            0.0
total                          4,249.9       4,192.9       10,328.5       9,336.8
cells                          23,144        22,612        61,634         60,012
============================== ============= ============= ============== ==============

The counts leave out fill and tap cells. Repair buffers set the top apart.
In release 1.0 the sizing after the top's tree repaired setup with 30 ps in
hand at the repairs' stock price of area, whose near-miss price rises up
to 81 times the far one, and upsized 17,751 cells for 1,283 um2. Release
1.1 sizes there at a sixth of the far price with 15 ps in hand, and the
routed repair closes the rest (run top_route_16). The goals of release 1.1
are at most 4,250 um2 in the partition and 9,500 um2 at the top. The hold
buffers take 5.13% of the partition's cell area against its limit of 8% and
6.23% of the top's against 10% (*Hold buffer area*, section 1).

The partition outline is derived as below, with utilization counted as
cell and macro area over core area.

=============================================== ==============
Item                                            Value
=============================================== ==============
average cell area (estimate)                    0.15 um2
cell area, 24,000 cells                         3,540 um2
FIFO macros, 4 x 8.36 x 28 um                   936 um2
core area at 53% utilization                    8,445 um2
2:1 outline                                     65 x 130 um
utilization west of the column (rx input stage) about 34%
utilization east of the column (core side)      about 50%
=============================================== ==============

10.2 Port budgets
-----------------

The top's budgets are counted from the mean clock arrival at the
registers, with 27 ps of setup uncertainty. The partition's are derived
from them. The partition's west edge lies on the die edge, so a MAC path
keeps only 24 ps at the top for its port buffer and stub. The link and
register bus run between registers on both sides of a channel of at most
12 um. The top takes 60% of the period for its wire, input logic and the
skew through the hierarchy, and the same split is used in both
directions. The budgets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 12 30 32

   * - Ports
     - Level
     - Outside (constraint)
     - Inside
   * - macN_*
     - top
     - input 576 ps (45% of 1280)
     - 1280 - 576 - 27 = 677 ps, less setup and 5% OCV
   * - fab_tx_*
     - top
     - output 444 ps (50% of 889)
     - 889 - 444 - 27 = 418 ps
   * - fab_credit_valid
     - top
     - input 400 ps (45% of 889)
     - 889 - 400 - 27 = 462 ps
   * - mac_*
     - partition
     - input 576 + 24 = 600 ps
     - 1280 - 600 - 27 = 653 ps
   * - lnk_* and cfg_r* outputs
     - partition
     - output 533 ps (60% of 889)
     - 889 - 533 - 27 = 329 ps
   * - lnk_ready, lnk_above and cfg_* inputs
     - partition
     - input 533 ps (60% of 889)
     - 889 - 533 - 27 = 329 ps
   * - scan_in and scan_out in func mode
     - both
     - 10% of the chain's clock period
     - 90% less 27 ps

In func mode the chains are idle and their ports are never captured, but
each is still timed on its chain's clock so that no endpoint is left
unconstrained. A tenth of the period outside leaves room for a partition
chain's last register, its pin and the top's wire to its own scan port.
In shift mode the scan ports take 30% of the 10 ns scan_clk period outside.

10.3 Internal paths
-------------------

The payload read and the grant loop are the two internal paths that set the
clock. The payload read runs from the bank clock through the macro, the
pair select and the wire to the egress register in the north band, as
below.

============================================== =========
Item                                           ps
============================================== =========
period                                         889
uncertainty                                    -27
macro access (estimate, typical model)         -218
pair select, wire and setup (estimate)         -340
spare before offsets                           about 300
early macro clock at SS                        +80
============================================== =========

The grant loop is one cycle from registered state (head descriptors,
bank-busy, admission pair, credits and pointer) through the eligibility of
eight queues and two round-robin picks to the pointer and head updates. Its
placed timing at SS must come within 5% of the period at the first
placement.

10.4 Power
----------

Power is the sign-off's estimate at TT in the functional mode over the
sustained workload, with the activity of the testbench's run. Each SRAM
counts twice, with its view's Liberty power and with the fixed power that
the requirements assume for it (8, 6 and 3 mW), and the top counts each
partition at its own run's figure. The goals of release 1.1 and the
estimates of both releases are given below.

======== ======== =============== ============== ==============================
Level    Goal     Release 1.0     Release 1.1    Runs
======== ======== =============== ============== ==============================
igb_port 40.0 mW  42.48 mW        33.92 mW       port_route_05
igb_top  405.0 mW 436.40 mW       345.28 mW      top_signoff_03
======== ======== =============== ============== ==============================

The SRAM views charge 1.345 pJ on every clock edge, so in release 1.0 the
clock pins carried 20.5 of the partition's 42.48 mW and 70.5 mW at the top,
on cycles in which most SRAMs did nothing (run power_01). The clock gates
of section 5.5 took most of it. Leakage is about 1% of either level at TT,
so the threshold flavours do not move the figure. The breakdown of both
releases by cell class, unit and SRAM is in run power_02.

11 Throughput
=============

The link carries one header or two cells per core cycle, 512 bits at
1.125 GHz or 576 Gb/s. Four ports offer about 800 Gb/s. An untrimmed
frame of 1,518 bytes takes one header flit and 23 body flits (46 cells, the
last with 14 bytes), so the link's ceiling is 1,518 bytes in 24 flits of
64 bytes, 98.8% of 576 Gb/s or 569 Gb/s.

The sustained workload offers four ports of back-to-back 1,518-byte frames
at line rate, VLAN-tagged so that both classes of every port carry traffic,
and must reach 540 Gb/s of header and body bytes on the link (FIGURE
egress_gbps). The 5% between 569 and 540 Gb/s is left for credit and header
stalls. Bank conflicts are kept off the egress because reads are granted
ahead of writes, and a write waits at most two cycles.

The payload banks have room for both streams on average. The egress reads
two pairs a cycle and the ingress writes about two cells a cycle, about
half of the eight pairs' accesses at 16 banks. At 12 banks the share rises
to two thirds and conflict stalls rise with it.

A single partition places at most one cell a cycle, and its rx FIFO drains
only while the cells of a frame, its header beats and the cycles in which
its link stops fit into the core cycles of its beats. The core side has
1.44 core cycles for each MAC beat, so a frame's waits must stay below the
other 0.44 of its beats. A read never stops the link, because a cell that
meets a read waits in its pair's write register (section 3.4). The link
stops only when two partitions' cells meet on one pair in one cycle, or
when a cell finds its pair's write register still holding a cell placed
in the two cycles before. A held cell goes ahead of new ones on its pair,
so a meeting delays one partition by a cycle and leaves the two FIFOs a
pair apart. In the bench's line rate runs (run rx_drop_02) a
partition's link stopped for 0.013 cycles a cell on average and 0.073 at
most with 1,518-byte frames at 20 banks, and for 0.035 and 0.119 with
600-byte frames at 16 banks and both thresholds at 511, against 0.46 and
0.49 cycles a cell in hand. No frame was dropped or cut at an rx FIFO in
any of those runs.

12 Decisions from the design review
===================================

The design review table (*Design review*) lists each finding with its
failing case and the run that covers it. The decisions that changed the
design are summarized below.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Finding
     - Decision
   * - R1, S1
     - The partition sends a reservation for each frame when beat 1 has
       been parsed, on a separate sideband. The top reserves descriptors in
       that order, and each header completes the partition's oldest open
       reservation. Errored, cut and no-room frames never move a tail back.
   * - R2
     - The ingress holds the whole header and status in a request register
       until admission.
   * - R3
     - lnk_above also rises above 8 of a queue's 16 descriptors.
   * - R4, S2
     - Admission registers its pair one cycle ahead, and its header write is
       delayed to a + 4, the cycle in which the read that the grant loop
       skipped would have reached the macros.
   * - R5
     - Bank-busy and the admission pair come from registers.
   * - R6, S5
     - Five header buffers per partition.
   * - R7
     - The fabric's receiver resets with core_rst_n, and credits returned
       in reset are ignored.
   * - R8
     - igb_clock_gate opens for its domain's reset.
   * - R9
     - The reserved M6 third lies in stripes over the full height.
   * - R10
     - Each level's macros form one group clocked 80 ps early at SS.
   * - R11
     - IR shares of 0.5% and 2.5%, pad-sized feeds, M9 widened over the
       banks.
   * - R12
     - The FIFO column stands 8 um from the west edge.
   * - R13, S3
     - Reads go first. A write that yields may yield once more and waits at
       most two cycles.
   * - S4
     - A frame cut by rx_rst_n after its reservation still sends both header
       beats, with the cut bit.

The egress protocol and the grant pipeline are model-checked before their
RTL, as described in *Protocol models*, which also records what the models
leave out.
