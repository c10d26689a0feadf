..
   ==========================================================================
   protocol_models.rst
   Model checking of the egress protocol and grant pipeline
   ==========================================================================

=====================================
Guingamp-IGB egress protocol models
=====================================

1 Models
========

The order within a queue, the pairing of each body with its header, the
credit count and the bank and header-store accesses of the egress are
checked by two Murphi models before the grant loop's RTL is written.
``make model`` runs both with Rumur, outside CI, and each of their faulty
variants, and fails when the design fails or a faulty variant passes. The
verifiers are compiled with ``-O2 -mcx16`` and run on four threads.

``model/egress_protocol.m`` describes the protocol as messages. Each
partition sends reservations with their class, body beats, and two header
beats with the status (good, cut, trimmed in the partition). The top
reserves a descriptor per reservation or records it as having no room,
places body cells or trims the frame when its FIFO is full, stages header
beat 0, holds the header in a request register, and admits one request at
a time. The egress retires discard descriptors, sends header and body flits
against the credit pool, and frees the cells of a trimmed frame. The fabric
frees flits and returns their credits. Frames end with a good status or are
cut by rx_rst_n at any beat. A message that the top does not expect in its
state is an error.

``model/grant_pipeline.m`` steps the grant loop, the write scheduler and
the header store one core cycle per rule. The registers modeled are the
round-robin pointer, the registered bank-busy vector, the registered
header-pair-busy state, two address stages and the macro stage of the
read path, the two stages of the write path, and four stages of the
admission write. Each cycle the grant loop picks a header, else a body flit
of one or two cells in consecutive pairs, over the queues in round-robin
order.

2 Sizes and results
===================

Both models are run at the smallest size at which requests collide. The
sizes are listed below.

========================= ====================== ======================
Quantity                  egress_protocol.m      grant_pipeline.m
========================= ====================== ======================
partitions                2                      2 (one queue each)
classes                   2                      1
queues                    4                      2
frames                    3 on port 0, 1 on 1    unbounded, cyclic
body cells of a frame     0 to 2                 0 to 2
descriptors per queue     2                      2
cells per body FIFO       2                      2
credit pool               2                      input each cycle
bank pairs                not modeled            2
header-store pairs        not modeled            2
========================= ====================== ======================

The results of ``make model`` on four threads are given below. A faulty
variant stops at its first counterexample, and its state count depends on
thread timing.

============================ ========== ============== ======== ================
Model                        FAULT      States         Time     Result
============================ ========== ============== ======== ================
egress_protocol              0          33,207,401     124 s    no error
egress_protocol              1          2,808          0 s      error, 11 steps
egress_protocol              2          13,494         0 s      error, 11 steps
grant_pipeline               0          1,349,840      26 s     no error
grant_pipeline               1          52,699         1 s      error, 17 steps
grant_pipeline               2          132            0 s      error, 6 steps
============================ ========== ============== ======== ================

The properties checked are listed below.

================================================= ==================================
Property                                          Model
================================================= ==================================
frames leave a queue in arrival order             egress, at every header flit
each body flit carries its own frame's next cells egress, at every body flit
a freed cell is the frame's own                   egress, discard and trim
no header of a cut frame leaves                   egress
trim flag equals partition or top trim            egress
credits conserved, never negative, no overrun     egress, invariant
no deadlock, every good frame left at the end     egress, stuck-state detection
no read and write on one bank pair in a cycle     grant, at the macro stage
write waits at most two cycles                    grant, at every yield
no header read and admission write on one pair    grant, at the macro stage
no header read before its write                   grant, at the macro stage
no header slot rewritten before it is read        grant, at the macro stage
no body cell read before its write                grant, at the macro stage
uncontended first body flit within six cycles     grant, at the body grant
================================================= ==================================

3 What the models leave out
===========================

The egress model with two classes and three frames on each partition was
cut off after 600 s with 238 million states explored, so partition 1
sends one frame. It still meets partition 0 at admission and on the
credits, but two frames of partition 1 never compete with partition 0's
queues. An FCS or MAC error at EOP is modeled as a cut at the last beat,
since the top treats both alike. Configuration frames and responses, runts
and drops at SOP are left out, as they send nothing on the link or take
only a credit. Admission and the egress pick any ready partition or queue,
which covers round-robin but does not check its fairness.

The grant model with the credit pool in its state was stopped at 290 s
after more than 10 million states, so credits are an input that allows or
blocks every grant of a cycle, which covers every pattern of the pool.
Configuration responses are left out for the same reason. The pipeline
model has no deadlock check, since its frame sources never stop, and relies
on the bounded wait of each write and the latency check. Three bank pairs
and three queues were not run. A frame length drawn in a cycle is shared by
the partitions that start a frame in that cycle.

4 Counterexamples
=================

The design passed both models once the model's own faults were removed. A
first grant model let one partition schedule two writes in one cycle, which
the check of cells read before written found; the model now limits each
partition to one write a cycle. The faulty variants gave the traces below.

``egress_protocol`` FAULT 1 gives a body beat to the partition's oldest
open reservation. Port 0 sends a class 1 frame trimmed in the partition and
then a long class 1 frame, whose first body beat reaches the top before the
trimmed frame's header. The beat is counted in the trimmed frame's
descriptor, and when that header leaves, the egress frees a cell that
belongs to the second frame ("cell freed is not the frame's own"). With the
newest-reservation rule the same stimulus passes.

``egress_protocol`` FAULT 2 sends no header beats for a frame cut by
rx_rst_n. Port 0 reserves a trimmed class 1 frame, which is cut, and then a
class 0 frame. The second frame's header completes the first reservation,
and its header leaves on queue 1 ("header flit in the wrong queue"). Other
runs end with a header whose body is missing, since the cells stay counted
in the wrong descriptor.

``grant_pipeline`` FAULT 1 forces a write after a single yield. A read of
pair 0 is granted in cycle t, and partition 1's write to pair 0 yields to
it in t+1. The grant of t+1, which cannot yet see the write's busy bit,
takes a two-cell flit that includes pair 0. The write is forced in t+2 and
meets that read at the macros in t+4 ("read and write on one bank pair").

``grant_pipeline`` FAULT 2 lets the admission write reach the header store
at a+1. Queue 0 admits header-only frames into slots 0 and 1 on
consecutive cycles while credits are held back, and the next admission into
slot 0 reaches the macros before the first header's read
("header slot written before its header was read").

5 Rules for the RTL and testbench
=================================

The models were built to the rules below, and the RTL and testbench must
follow them.

====== ======================================================================
Rule   Statement
====== ======================================================================
E1     A header completes its partition's oldest open reservation, and a body
       beat belongs to its partition's newest one. A body beat with no open
       reservation, a header beat 1 without beat 0, and a header with no open
       reservation are protocol errors, and the testbench asserts on them.
E2     A reservation that finds its queue's descriptors full is kept in the
       partition's open list as no room. Its body beats are dropped and its
       header, when it comes, closes it and is dropped.
E3     lnk_ready is low while the request register holds a header that is not
       yet admitted and header beat 0 of the next frame is staged.
E4     Once a frame meets a full FIFO, its descriptor is marked trimmed and
       every later body beat of that frame is dropped, even if cells have
       been freed meanwhile, so its placed cells stay contiguous.
E5     An error or cut status wins over a trim, and the frame gets a discard
       descriptor.
E6     The egress frees a discarded or trimmed frame's cells by moving the
       FIFO head by the cell count that the top placed, never by the length
       in the status.
E7     The grant loop never passes a queue's head descriptor while it is
       open, so a queue waits for the header of its oldest frame.
G1     A grant in cycle t reaches the macros in t+3 and its flit is on the
       link in t+4. The first body flit of a header granted in t is granted
       in t+1 when uncontended.
G2     The write scheduler in cycle s compares each write, which reaches the
       macros in s+2, with the registered grant of s-1. A write yields when
       that grant reads its pair, at most twice. After two yields it goes in
       the next cycle whatever that grant holds.
G3     The bank-busy vector read by the grant loop in s+1 holds exactly the
       pairs of writes that yielded in s, and the loop takes no body flit
       with a cell in such a pair.
G4     Among writes to one pair, the write with the most yields goes first.
       A write that loses to another write sets no busy bit and keeps its
       yield count. Each partition has at most one write a cycle, and a held
       write keeps its lnk_ready low.
G5     A FIFO's head moves at the grant. A write into a cell whose read is in
       flight is always to the same pair and yields under G2.
G6     Admission in cycle a registers its pair, and the grant in a+1 takes no
       header in that pair. The admission write (address, data and enable)
       passes four register stages and reaches the macros in a+4.
G7     A completed descriptor is visible to the grant loop from a+2.
====== ======================================================================

6 Testbench cases
=================

Each counterexample becomes a directed testbench case, as listed below.
Every case also runs the bench's assertions of at most one access per
macro per cycle and of the order and contents of each queue.

======================== ====================================================
Case                     Stimulus and check
======================== ====================================================
tb_trim_then_body_first  Port 0 sends a class 1 frame trimmed in the
                         partition (lnk_above[1] held high for it), then a
                         class 1 frame of 256 bytes with lnk_above low, so
                         that the second frame's body beats reach the top
                         before the first frame's header. The first frame
                         leaves as a trimmed header with no body, and the
                         second with its own six cells in order. Repeat with
                         the first frame cut by rx_rst_n after its
                         reservation.
tb_cut_frame_header      Port 0 sends a class 1 trimmed frame cut by rx_rst_n
                         after its reservation, then a good class 0 frame.
                         Both header beats of the cut frame reach the top with
                         the cut bit, no header leaves on queue 1, and the
                         good frame leaves on queue 0 with its own header.
tb_write_yield_twice     Queue 1 holds a frame of four or more cells, so that
                         two-cell reads take both pairs on consecutive cycles,
                         while port 0 writes a body cell into pair 0 in each
                         of those cycles. Every write waits at most two
                         cycles, and no pair sees a read and a write in one
                         cycle.
tb_header_slot_reuse     One port sends header-only (trimmed) frames back to
                         back in one queue with the credits held back, then
                         returns them. No header-store pair sees a read and
                         a write in one cycle, and every header flit carries
                         its own frame's bytes.
tb_header_body_latency   One queue, credits free and no other traffic. The
                         first body flit follows its header flit on the link
                         within six cycles (five in the design).
======================== ====================================================
