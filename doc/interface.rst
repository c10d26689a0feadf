..
   ==========================================================================
   interface.rst
   Ports, formats and registers of Guingamp-IGB
   ==========================================================================

=============================
Guingamp-IGB interface
=============================

1 Overview
==========

Guingamp-IGB takes four MAC receive streams and sends one 512-bit egress
link to the switch fabric. This document states what is seen at the ports
of the top (``igb_top``) and of the port partition (``igb_port``), and the
register map reached through configuration frames. A testbench can be
written from it without the RTL.

All multi-byte buses carry byte k of the stream in bits 8k+7 to 8k, with
byte 0 first on the wire. Frame lengths count every byte from the
destination address to the FCS. A *cell* is 32 bytes. Queue q serves port
p and class c, with q = 2p + c.

2 Top ports
===========

2.1 Port list
-------------

The top's ports are listed below by interface. N is 0 to 3.

===================== ===== ======= ========= =====================================
Port                  Dir   Width   Clock     Function
===================== ===== ======= ========= =====================================
core_clk              in    1                 core clock, 1.125 GHz
rx_clk_N              in    1                 MAC N receive clock, 781.25 MHz
scan_clk              in    1                 scan shift clock, 100 MHz
core_rst_n            in    1       async     core reset, active low
rx_rst_n_N            in    1       async     MAC N side reset, active low
macN_valid            in    1       rx_clk_N  beat valid
macN_data             in    256     rx_clk_N  beat data
macN_sop              in    1       rx_clk_N  first beat of a frame
macN_eop              in    1       rx_clk_N  last beat of a frame
macN_bytes            in    6       rx_clk_N  valid bytes of an EOP beat, 1 to 32
macN_error            in    1       rx_clk_N  MAC error, on the EOP beat
fab_tx_valid          out   1       core_clk  flit valid
fab_tx_kind           out   2       core_clk  0 body, 1 header, 2 configuration response
fab_tx_queue          out   3       core_clk  queue of the flit
fab_tx_data           out   512     core_clk  flit data
fab_tx_info           out   64      core_clk  flit information, by kind
fab_credit_valid      in    1       core_clk  one credit returned per cycle high
scan_mode             in    1       static    0 functional, 1 scan shift
scan_en               in    1       scan_clk  scan shift enable
scan_in               in    88      scan_clk  chain inputs
scan_out              out   88      scan_clk  chain outputs
===================== ===== ======= ========= =====================================

Chains 16N to 16N + 15 of ``scan_in`` and ``scan_out`` belong to partition
N (chains 16N and 16N + 1 on its rx clock, the rest on core_clk). Chains 64
to 87 are the top's own, on core_clk. In functional mode scan_mode and
scan_en are 0.

2.2 Drivers, loads and budgets
------------------------------

Every input is driven by a BUFx4_ASAP7_75t_R and every output drives 4 fF,
in both modes. The budgets below are the specification's, counted from the
mean clock arrival at the registers.

=================== ============================= ==============================
Ports               Budget outside the block      Inside the block
=================== ============================= ==============================
macN_*              input delay 45% of 1.28 ns    1280 - 576 - 27 = 677 ps
fab_tx_*            output delay 50% of 0.8889 ns 889 - 444 - 27 = 418 ps
fab_credit_valid    input delay 45% of 0.8889 ns  889 - 400 - 27 = 462 ps
=================== ============================= ==============================

3 MAC receive
=============

3.1 Beats
---------

A beat is transferred in each rx_clk cycle in which ``macN_valid`` is 1.
There is no backpressure. Beats of one frame need not be in consecutive
cycles. ``macN_sop``, ``macN_eop``, ``macN_bytes`` and ``macN_error`` are
read only with ``macN_valid``. A beat that is not an EOP beat carries 32
bytes. ``macN_bytes`` gives the valid bytes of an EOP beat (1 to 32, with 32
as 6'd32), and the valid bytes are the low ones. A one-beat frame has SOP
and EOP together.

A beat without SOP outside a frame is ignored. An SOP inside a frame ends
the open frame as cut, and starts a new one.

3.2 Frame outcomes
------------------

Every frame that enters port N ends in exactly one of the outcomes below.

============ ============================================ =========================
Outcome      Condition                                    Seen at egress
============ ============================================ =========================
runt         shorter than 64 bytes, ended by its own EOP  nothing
rx drop      SOP meets fewer than 8 free rx FIFO entries, nothing
             or the port is not ready (section 7)
cut          the rx FIFO fills in mid-frame, a new SOP    nothing
             arrives in mid-frame, the length passes
             16,383 bytes, or rx_rst_n_N is asserted in
             mid-frame
error        FCS wrong, or ``macN_error`` on EOP          nothing
config       EtherType 0x88B5 (after a VLAN tag if one)   on port 0 a response if
                                                          it reads; else nothing
no room      its queue has no free descriptor when the    nothing
             partition reserves it
trimmed      class threshold exceeded (section 5.4)       header flit, trim flag
forwarded    otherwise                                    header flit, then body
============ ============================================ =========================

A frame closed by an SOP or by the rx FIFO is cut, whatever its length. A
frame that is trimmed but also has an error is discarded. An FCS check
covers every frame of 64 bytes or more that ends with its own EOP,
including trimmed ones. A configuration request is never trimmed and takes
no descriptor, so its outcome is config whatever its class's threshold and
its queue's free descriptors. This holds behind either tag.

3.3 Classes
-----------

A frame is VLAN-tagged when bytes 12 and 13 are 0x81 and 0x00 (an IEEE
802.1Q customer tag) or 0x88 and 0xA8 (an IEEE 802.1ad service tag). Its
class is then bit PCP of the partition's CLASS_MAP register, with PCP the top
three bits of byte 14. An untagged frame takes CLASS_MAP bit 8. Only the
outer tag is read, so a frame with a service tag and then a customer tag
takes the service tag's PCP, and bytes 16 and 17 of a tagged frame are never
read as a second tag.

Releases 1.0 and 1.1 read only 0x81 0x00 as a tag. In them a frame with a
service tag takes CLASS_MAP bit 8. Release 1.2 reads both.

4 Egress link
=============

4.1 Flits
---------

A flit is sent in each core_clk cycle in which ``fab_tx_valid`` is 1. The
fabric cannot stall the link except by holding back credits. Each flit
takes one credit. In each cycle in which ``fab_credit_valid`` is 1, one
credit returns. The pool holds CREDIT_POOL credits after reset, and no flit
is sent while none is free. The fabric never returns more credits than it
was sent flits.

The fields of ``fab_tx_info`` depend on the kind, as given below.

============= ========== ===================================================
Kind          Bits       Meaning
============= ========== ===================================================
header (1)    13:0       original frame length in bytes
header        14         trim flag: the body was cut off
header        15         body flag: body flits follow
header        22:16      header bytes in the flit (64)
header        63:32      CRC-32 of header bytes 0 to 63, as transmitted
body (0)      0          last: the flit holds the frame's last cell
body          1          two cells in the flit
body          7:2        bytes in the flit's last cell, 1 to 32
config (2)    63:0       zero
============= ========== ===================================================

A header flit carries header bytes 0 to 63 in ``fab_tx_data``. The CRC in
bits 63:32 of ``fab_tx_info`` is the Ethernet FCS of those 64 bytes, with
FCS byte 0 in bits 39:32, so that a trimmed frame can be sent on as its
header followed by that FCS.

A body flit carries one or two cells of one frame. The first cell is in
bits 255:0 and the second in bits 511:256. Cell i of a body holds frame
bytes 64 + 32i onwards, and the body ends with the frame's own FCS. Unused
bytes are zero, and so are the bits of ``fab_tx_info`` that the table above
does not list.

A configuration response carries the fields below in ``fab_tx_data``, with
``fab_tx_queue`` at 0. All other bits are zero.

========== ===================================================
Bits       Field
========== ===================================================
31:0       read data
39:32      register address
47:40      target
55:48      tag of the request
56         error: unknown target
========== ===================================================

4.2 Order
---------

Within a queue, frames leave in the order in which their partition
received them. A header flit is followed by its frame's body flits in cell
order, and the queue's next header follows the body's last flit. The order
between queues is free. Configuration responses take precedence over
header flits, and header flits over body flits. Among flits of one kind the
grant is round-robin over the eight queues, so a queue with a header ready
waits for at most seven other headers, and a queue with a body flit ready
waits for at most seven other body flits once no header is ready. When the link has credits and no other flit is waiting, a header flit is
followed by its frame's first body flit in the next cycle. The grant of a
header and the egress of its first body cell are at most six cycles apart
under those conditions.

5 Configuration
===============

5.1 Configuration frames
------------------------

A frame on port 0 with EtherType 0x88B5 at bytes 12 and 13 (or at 16 and 17
after a VLAN tag of either kind, section 3.3) is a configuration request.
Its payload starts at the byte after the EtherType, at offset o, which is 14
for an untagged request and 18 for a tagged one. Both the partition, which
marks the frame as a request, and the top, which reads its fields, decode
the tag by this rule. In releases 1.0 and 1.1 a request behind a service tag
is not recognised and goes through as data. No register changes in
release 1.2, so ID reads as in release 1.1 and does not show whether
service-tagged requests are recognised.

======= ================================================
Offset  Field
======= ================================================
o       operation: 1 write, 2 read, others ignored
o + 1   target: 0 to 3 partition, 4 top
o + 2   register address
o + 3   tag, returned in the response
o + 4   write data, bits 31:24, then 23:16, 15:8, 7:0
======= ================================================

A request is carried out only if its frame has a good FCS and no MAC error.
Requests are carried out in arrival order, one frame at a time. A read
sends one configuration response. A write sends nothing. A request to a
target above 4 sends a response with the error bit set if it is a read.
Configuration frames on ports 1 to 3 are discarded and carried out never.

5.2 Top registers
-----------------

The top's registers are target 4. Counters are 32 bits, wrap, and ignore
writes.

======= ================= ==== ============ =====================================
Address Name              Type Reset        Function
======= ================= ==== ============ =====================================
0       ID                RO   0x49474201   identification
1       THRESHOLD_0       RW   192          class 0 threshold in cells, bits 8:0
2       THRESHOLD_1       RW   224          class 1 threshold in cells, bits 8:0
3       CREDIT_POOL       RW   32           credit pool size, 1 to 255, bits 7:0
4       ADMITTED          RO   0            frames given a forwarding descriptor
5       DISCARDED         RO   0            frames given a discard descriptor
6       NO_ROOM           RO   0            frames dropped for no free descriptor
7       TOP_TRIMS         RO   0            frames trimmed at the top
======= ================= ==== ============ =====================================

The threshold reset values are 24P and 28P cells, with P = PAYLOAD_BANKS
/ 2 (192 and 224 at the design's 16 banks), three quarters and seven
eighths of a FIFO's 32P cells. At every target, addresses that are not
listed read 0 and ignore writes. Bits above a register's field read 0 and
ignore writes. A read of a partition address above 15 returns 0, and a
write there is ignored. A write to CREDIT_POOL changes the free credits by
the new size less the old one, so a smaller pool sends nothing until enough
credits have returned. A write of 0 to CREDIT_POOL is ignored and leaves
the pool as it was, because a pool of 0 would hold back every read
response and so stop the configuration unit.

5.3 Partition registers
-----------------------

Targets 0 to 3 reach partition N's registers over its register bus.

======= ================= ==== ============ =====================================
Address Name              Type Reset        Function
======= ================= ==== ============ =====================================
0       CLASS_MAP         RW   0x0F0        bit k: class of PCP k; bit 8: untagged
1       FRAMES            RO   0            frames reserved on the link, of any kind
2       BYTES             RO   0            bytes of those frames
3       FCS_ERRORS        RO   0            frames with a wrong FCS
4       MAC_ERRORS        RO   0            frames with MAC error or cut
5       RUNTS             RO   0            runts
6       TRIMS             RO   0            frames trimmed in the partition
7       RX_DROPS          RO   0            frames dropped whole at SOP
======= ================= ==== ============ =====================================

A frame counts in each of FCS_ERRORS and MAC_ERRORS whose condition it
meets. A runt counts in RUNTS alone of the three, and a cut frame in
MAC_ERRORS alone. A cut frame adds nothing to BYTES, even when it was
reserved and so counts in FRAMES. TRIMS counts a frame trimmed when its
first beat is classified, and TOP_TRIMS a frame whose body met a full FIFO,
even if the frame is then discarded or finds no room.

A read returns the register's value when the request is carried out, so on
port 0 FRAMES and BYTES already count the reading request and may count
frames that arrived after it.

5.4 Thresholds and trimming
---------------------------

The top raises ``lnk_above[c]`` of partition p while FIFO 2p + c holds more
cells than THRESHOLD_c, or more than 8 of its 16 descriptors are in use.
The partition samples ``lnk_above[class]`` when the frame's first beat is
classified. When it is 1 the frame is trimmed: its header goes forward alone
with the trim flag, and no body cell is stored. A frame whose body meets a
full FIFO at the top is trimmed there. Its cells already stored are freed,
and it leaves as a trimmed header.

5.5 Requests that meet
----------------------

The outcome is fixed, or the order is stated to be free, wherever two
requests meet on one resource.

===================================== ===========================================
Case                                  Outcome
===================================== ===========================================
four partitions complete headers in   admitted one a cycle, round-robin; the
one cycle                             order between ports is free, within each
                                      port it is kept
a body write and a read on one bank   the read goes first; the write waits one
pair                                  cycle, two at most, then goes ahead of reads
two partitions write one bank pair    round-robin between partitions; the loser
in one cycle                          waits, seen as ``lnk_ready`` low
admission write and header read on    never meet: the grant skips a header in the
one header-store pair                 pair that an admission will write
write to THRESHOLD_c during traffic   compared from the cycle after the write;
                                      frames classified before keep their
                                      decision
write to CLASS_MAP during traffic     frames whose first beat is classified after
                                      the write use the new map
write to CREDIT_POOL during traffic   as in section 5.2
credits returned during core reset    ignored; the pool restarts full
frame arriving while its port is in   dropped whole (section 7)
reset
===================================== ===========================================

6 Partition ports
=================

The partition's ports are listed below. Its link ports face the top's
ingress unit of that port.

================ ===== ======= ========= =============================================
Port             Dir   Width   Clock     Function
================ ===== ======= ========= =============================================
core_clk         in    1                 core clock
rx_clk           in    1                 MAC clock
core_rst_n       in    1       async     core reset
rx_rst_n         in    1       async     MAC side reset
mac_*            in            rx_clk    as macN_* at the top
lnk_valid        out   1       core_clk  link beat valid
lnk_kind         out   1       core_clk  0 body beat, 1 header beat
lnk_data         out   256     core_clk  beat data
lnk_last         out   1       core_clk  last body beat, or second header beat
lnk_bytes        out   6       core_clk  valid bytes of the beat, 1 to 32
lnk_status       out   64      core_clk  frame status, with the second header beat
lnk_rsv_valid    out   1       core_clk  reservation for the next frame
lnk_rsv_class    out   1       core_clk  class of the reservation
lnk_rsv_config   out   1       core_clk  the frame is a configuration request
lnk_ready        in    1       core_clk  the top takes the beat and reservation
lnk_above        in    2       core_clk  class FIFO above threshold
cfg_valid        in    1       core_clk  register access
cfg_write        in    1       core_clk  1 write, 0 read
cfg_addr         in    4       core_clk  register address
cfg_wdata        in    32      core_clk  write data
cfg_rvalid       out   1       core_clk  read data valid
cfg_rdata        out   32      core_clk  read data
scan_en          in    1       scan_clk  scan shift enable
scan_in          in    16      scan_clk  chain inputs
scan_out         out   16      scan_clk  chain outputs
================ ===== ======= ========= =============================================

6.1 Link protocol
-----------------

A beat moves when ``lnk_valid`` and ``lnk_ready`` are both 1, and a
reservation when ``lnk_rsv_valid`` and ``lnk_ready`` are both 1, in the
same cycle or apart. Held beats and reservations stay unchanged until they
move. The partition sends, for each frame of 64 bytes or more that it
does not drop at SOP:

1. a reservation, no earlier than the previous frame's last body beat and
   no later than the frame's first body beat;
2. its body beats (frame beats 2 onwards), as they arrive, unless the
   frame is trimmed or a configuration request;
3. two header beats (frame beats 0 and 1), once the frame's status is
   known, with the status on the second.

The top reserves descriptors in reservation order. Each header completes
its partition's oldest open reservation, and each body beat belongs to its
partition's newest one. Headers therefore follow their reservations in
order, while body beats of a later frame may pass an earlier frame's
header. A frame that the core side drops after its reservation, because of
rx_rst_n, still sends both header beats, with the cut bit set.

The top holds ``lnk_ready`` low during its reset, in a cycle in which a
body write from this partition has lost its bank pair to another
partition's write or to a cell still waiting in that pair, and while a complete
header waits for admission and the partition's next header beat is
staged. The partition sends no body beat without an open reservation and no
header beyond its open reservations. The header of a frame that got no
descriptor is taken and dropped. Once a frame has been trimmed at the top,
its later body beats are taken and dropped, even if room frees up.

The fields of ``lnk_status`` are given below.

====== ===================================================
Bits   Field
====== ===================================================
13:0   frame length in bytes
14     class
15     trimmed in the partition
16     FCS error
17     MAC error
18     cut
19     configuration request
31:20  zero
63:32  CRC-32 of frame bytes 0 to 63, as for fab_tx_info
====== ===================================================

6.2 Register bus
----------------

A register access is one cycle of ``cfg_valid``. A write takes effect at
the end of that cycle. A read returns ``cfg_rvalid`` with ``cfg_rdata``
exactly two cycles later. The top issues at most one access every four
cycles.

7 Resets
========

Each reset is asynchronous at the port and released in each of its domains
through that domain's reset synchronizer. Every reset must stay low for at
least 41 ns (32 cycles of rx_clk, 46 of core_clk) to clear the
synchronizers, the pipelines and the rx FIFO pointer handshake. The
resets may be asserted and released in any order and at any time.

================== ===================================================================
Reset              Effect
================== ===================================================================
core_rst_n         The top and the core side of every partition reset. Every queue
                   empties, registers return to their reset values, and the credit
                   pool restarts full. Each MAC side resets its rx FIFO write side
                   and drops frames until its SOP check finds the core side ready.
rx_rst_n_N         MAC side N resets. The core side of partition N drops the frame
                   it was reading (sending its header beats with the cut bit if it
                   was reserved) and reloads its read pointer. Frames still in the
                   rx FIFO are lost and counted nowhere. Other ports and the
                   top are not disturbed.
================== ===================================================================

No port accepts a transfer while the logic behind it is in reset. While
core_rst_n is low the egress sends no flit, and ``fab_tx_valid`` is 0 from
the first core_clk edge after core_rst_n falls. Credits are ignored
meanwhile, and the fabric's receiver is held in reset with core_rst_n, so
the link restarts from an empty pipe at both ends. The egress may send from
the first core_clk cycle after the top's reset synchronizer releases.

After rx_rst_n_N rises, a frame on MAC N whose SOP arrives in the first 3
rx_clk cycles is dropped whole, and one whose SOP arrives later is accepted.
After core_rst_n rises, a frame whose SOP arrives in the first 3 rx_clk
cycles is dropped whole, and one whose SOP arrives 8 or more cycles later is
accepted. In between, the frame is either dropped whole or accepted, because
the release crosses two clocks. A dropped frame never appears in part.

An SOP arrives in cycle k when it is sampled at the k-th rising edge of
rx_clk_N after the reset rises. core_clk may stop once core_rst_n has been
low for the minimum length, and start again after core_rst_n has risen. The
core sides then stay in reset until core_clk starts, every MAC side drops
each frame whole meanwhile, and k is counted from the first rising edge
of core_clk instead.

RX_DROPS of partition N counts every frame that MAC side N drops whole at
its SOP check, because fewer than 8 rx FIFO entries are free or the core
side is not ready. This includes the frames that arrive while rx_rst_n_N is
low or in the first 3 rx_clk cycles after it rises. rx_rst_n_N leaves
RX_DROPS as it is, and core_rst_n restarts it. Frames that arrive while the
core side is held in reset by a stopped core_clk are counted too, as the
core side leaves reset and before MAC side N accepts a frame again, so
every later read of RX_DROPS returns them.
MAC side N does not see a frame whose SOP arrives while core_rst_n is low or
in the first 2 rx_clk cycles after it rises, so that frame is counted
nowhere. A frame whose SOP arrives in the third cycle may be counted or not,
because the release passes a synchronizer.

8 Throughput
============

The link carries one header or two cells per core cycle, 576 Gb/s at
1.125 GHz. Four ports of back-to-back 1,518-byte frames offer about
800 Gb/s. An untrimmed frame of 1,518 bytes takes one header flit and 23
body flits (46 cells, of which the last holds 14 bytes), so the link's
ceiling is 1,518 bytes in 24 flits, 98.8% of 576 Gb/s or 569 Gb/s. The
specification requires 540 Gb/s of header and body bytes on the link in
that workload, with credits returned one cycle after each flit.
