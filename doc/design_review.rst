..
   ==========================================================================
   design_review.rst
   Review findings, fixes and covering runs
   ==========================================================================

=============
Design review
=============

1 Findings on the architecture
==============================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. No flow was
run for the review. Every finding came with a failing case and changed the
plan. The findings are listed below, with the run that covers each.
Bench runs are named by the testbench's +test name. All twelve runs pass
in Verilator and in the four-state simulator at commit f767306. The egress protocol and grant
pipeline models are described in *Protocol models*.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A frame with a bad FCS waits for admission while the next frame of its
       queue already has cells placed behind it. Moving the tail back to drop
       it either removes the next frame's first cells or leaves the bad
       frame's cells at the front of the next body. A descriptor-full drop or
       an rx reset in mid-frame does the same.
     - serious
     - Descriptors are reserved in frame order before any body cell (by a
       reservation sideband since S1). Errored and cut frames get a discard
       descriptor, and the egress frees their cells by moving the head. A
       frame with no free descriptor places no cell. No tail moves back.
     - Bench runs errors and order (pass).
   * - R2
     - Two partitions complete headers in one cycle and one is admitted. In
       the next cycle the other's link register takes its next body beat,
       which is then admitted as header bytes 32 to 63.
     - serious
     - The ingress keeps the whole header and status in a request register
       until admission, and holds lnk_ready low for a second header.
     - Bench runs collide and overload_min (pass).
   * - R3
     - At four ports of 96-byte frames a queue's 16 descriptors fill while
       its FIFO holds 16 of 256 cells. lnk_above stays low and about a third
       of the frames are dropped with their headers.
     - serious
     - lnk_above also rises above 12 of the queue's 16 descriptors.
     - Bench run trim (pass).
   * - R4
     - A queue's head header is read from a pair in the cycle in which
       admission writes another queue's header to the same pair, and the
       single-port macro gets two accesses.
     - serious
     - Admission's pair is registered a cycle ahead and the grant loop skips
       a header in that pair (timing corrected by S2).
     - Bench runs collide and overload_min with an access assertion on every
       header-store macro (pass). Grant pipeline model (passes, and
       its unfixed variant is caught).
   * - R5
     - The write scheduler's tail decode and arbitration would sit in series
       with the grant loop's eligibility and pointer update in one cycle.
     - moderate
     - Bank-busy comes from registers, and accesses reach the banks three
       cycles after the grant.
     - Placed grant-loop timing at SS: +44.6 ps after placement repair
       (run top_place_02) and +50.1 ps on global-route wires (run
       top_place_04).
   * - R6
     - Each header buffer is held about 8 cycles, so two buffers serve
       281 Mpps against 390 Mpps of back-to-back 64-byte frames on one MAC
       bus, and the rx FIFO overflows in about 2 us.
     - serious
     - Three header buffers, raised to five by S5.
     - Bench run single_port_64 (pass).
   * - R7
     - During a 10-cycle core reset the fabric holds 32 flits and returns 5
       credits, which are ignored. The pool restarts at 32 and 27 flits
       overrun the fabric.
     - serious
     - The fabric's receiver resets with core_rst_n, credits returned in
       reset are ignored, and the pool restarts full.
     - Bench runs reset_core and credit with a fabric model that checks for
       overrun (pass). Egress protocol model (passes, and its
       unfixed variants are caught).
   * - R8
     - A gated head-descriptor valid bit keeps its value through core reset
       because its gate is closed, and a header is sent from a cleared slot
       after release.
     - moderate
     - igb_clock_gate opens for its domain's synchronized reset.
     - Bench runs reset_core, reset_rx and reset_min (pass).
       Four-state reset simulation (make reset-x, 24 of 24 runs pass).
   * - R9
     - With the northern third of the partition's M6 reserved as one band, a
       FIFO macro there is fed only through M5 from 12 to 34 um away, and
       drops 11 to 20 mV against its share.
     - serious
     - The reserved third lies in stripes over the full height, between the
       partition's M6 straps.
     - Partition sign-off ir check: 0.443% against 0.5% (run
       port_signoff_01). The floorplan check finds 34.4% of the M6 tracks
       free, spread over the full height (run port_place_06).
   * - R10
     - About 3,400 macro input pins at the top need 50 ps of hold. Two delay
       buffers each would take 14% of the top's cell area against 10%, and
       the plan had the sign of the clock offset wrong.
     - serious
     - Each level's macros form one group clocked about 80 ps early at SS,
       with write and address setup checked at that offset.
     - Hold-buffer share: 6.0% in the partition (run port_route_02) and
       5.45% at the top (run top_route_09), each under its budget. Macro
       group offsets in *Guingamp-IGB skew schedule*: partition -73.5 ps
       at SS and -43.7 ps at FF, met; top -46.8 ps at SS and -22.8 ps at
       FF (run top_route_09), missed. The top's group met its schedule in
       runs top_route_05, 06 and 08 (-71.4 to -81.7 ps at SS); its routed
       branch varies by 31 ps between runs, which is open.
   * - R11
     - The payload banks dissipate about 4.2 W/mm2, and scaling a measured
       ASAP7 case gives 2.0 to 2.2% drop at the top with pad-sized feeds,
       more than a 2.0% share.
     - moderate
     - Shares of 0.5% in the partition and 2.5% at the top, bumps fed over
       their pads, M9 widened over the banks.
     - Partition sign-off ir check: 0.443% (run port_signoff_01). Top
       sign-off ir check: VDD 1.68% and VSS 2.46% against 2.5% on run
       top_route_09, worst at the descriptor queue macro (top_signoff_01).
   * - R12
     - A FIFO column a third of the way in leaves 3,190 um2 of core logic in
       4,540 um2 east of it, about 70% utilization.
     - moderate
     - The column stands 8 um from the west edge, which leaves the core side
       at about 50%.
     - Partition placement (run port_place_06): 52.9% planned, 60.3% after
       placement, no global-route overflow, tightest at the column's west
       edge.
   * - R13
     - With writes granted first, all four live queues are blocked in about
       6% of cycles and the workload reaches about 535 Gb/s.
     - moderate
     - Reads are granted first, and a write that loses its pair waits and
       then goes ahead of reads (bound corrected by S3).
     - Bench run workload: FIGURE egress_gbps 552.7 against 540 (pass).

2 Findings on the revised plan
==============================

The revised plan was reviewed in the same way. The cases found are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Descriptors were reserved with a frame's first link beat. A short or
       trimmed frame sends no body, so its first link beat is its header,
       about 11 cycles after SOP. A long next frame of the same queue sends a
       body beat before that, takes the earlier descriptor and leaves ahead
       of it.
     - serious
     - The partition sends a reservation on its own sideband when beat 1 is
       parsed, and each header completes the partition's oldest open
       reservation.
     - Bench runs order, with a trimmed frame followed at once by a frame
       whose body beats pass its header, and trim (pass). Egress
       protocol model (pass).
   * - S2
     - A grant reaches the header store three cycles after it is made. The
       grant loop skipped the admission pair in a + 1, but admission wrote in
       a + 1, where a read granted in a - 2 could meet it in the same pair.
     - serious
     - The admission write is delayed to a + 4, the cycle in which the
       skipped read would have reached the macros.
     - Bench runs collide and overload_min, with header slots reused while
       credits are held back (pass). Grant pipeline model (passes, and
       its unfixed variant is caught).
   * - S3
     - A write that waited one cycle then went ahead of reads, but a read
       granted in the cycle before the write's busy bit was visible reaches
       the same pair in that cycle.
     - serious
     - The write may yield a second time, and waits at most two cycles. Later
       grants see its busy bit.
     - Bench runs collide, with reads of a held frame against writes of
       port 0, and workload (pass). Grant pipeline model (passes, and
       its unfixed variant is caught).
   * - S4
     - rx_rst_n is asserted in mid-frame after the frame's reservation. The
       partition drops the frame without a header, the reservation is never
       completed, and every later header of that partition completes the
       wrong reservation.
     - serious
     - The partition sends both header beats of a reserved frame that it
       drops, with the cut bit, and the top gives it a discard descriptor.
     - Bench runs reset_rx, with a trimmed frame cut after its reservation
       and then frames of both classes, and reset_min (pass).
   * - S5
     - Counted cycle by cycle (read, parse, five cascade steps, residue
       check, two header beats), a header buffer is held about 11 cycles, not
       8. Three buffers then serve about 307 Mpps, short of 390 Mpps of
       back-to-back 64-byte frames at one port.
     - serious
     - Five header buffers per partition.
     - Bench run single_port_64 (pass).

3 Findings on the clock gates of release 1.1
============================================

Release 1.1 gates the clock of every SRAM pin with the pin's own enable
and gates wide data registers that loaded on idle cycles. The plan change
was reviewed against the requirements alone, with figures taken from the
kit's Liberty tables. The findings are listed below with the fix and the
run that covers each. The runs are named in the release note.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - An ICGx1 driving one macro clock pin (about 27 fF) gives a 385 ps
       rise slew and 196 ps of delay at SS, over the SRAM views' 0.227 ns
       transition limit, and moves 6.6 ps a femtofarad of load.
     - serious
     - The layout sizes each macro gate to ICGx4, which drives its pin
       directly beside it, in place of the pin's driver of release 1.0.
     - Sign-off electrical check at both levels; the flow's final
       electrical report.
   * - P2
     - The gate's delay scales by 2.4 from FF to SS against 1.78 for the
       tree's buffers, so a group set to -80 ps at SS with ICGx1 lands about
       -74 ps at FF, outside 20 ps of its -45 ps target.
     - moderate
     - ICGx4 gates. The branch's driver and gates take the threshold
       flavour that lands the group nearest its target, at the tree stage
       and again on the routed wires.
     - make skew-schedule, at SS and FF, from the routed layouts.
   * - P3
     - The gate's enable setup is checked at the gate's clock pin, one gate
       delay ahead of the macro pin and with 55 to 80 ps of setup against
       the macro's 50 ps, so the combinational enables (rd_en, wr_en, the
       descriptor queue's read_enable) lose about 95 ps with ICGx4.
     - moderate
     - No change: each of these paths closed with the loss at both levels.
     - Sign-off slack check (clock-gating setup) in both modes at SS and FF.
   * - P4
     - Eight gates of ICGx1 take the partition from 4,249.9 to 4,252.0 um2,
       over its 4,250 um2 goal.
     - serious
     - The data1 and st_hcrc registers of the partition, which had enables,
       are gated instead of fed back through a mux, and the repairs price
       area lower.
     - Sign-off cell_area_um2 goal of the partition.
   * - P5
     - The plan counted 45 macro gates. 16 two-clock macros in the four
       partitions and 22 pins at the top need 54 (30 unique).
     - minor
     - The specification gives the counts by level.
     - Count of gate instances in each synthesized netlist.
   * - P6
     - A gate of 256 flops drives a subtree, so its clock pin stands about
       160 ps ahead of its flops, and place_valid must meet the gate's
       setup that much earlier.
     - moderate
     - The register gates are ordinary sinks of the tree, balanced with the
       other flops. place_valid met its setup at the gates.
     - Sign-off slack and clocks checks at the top; make flat-timing.
   * - P7
     - No run showed that the ports and the SRAMs' contents and read data
       are unchanged. An equivalence check against release 1.0 cannot,
       since the gated data registers now hold on idle cycles.
     - moderate
     - A lockstep simulation of both releases on the same stimulus compares
       every port each cycle and every macro access, and asserts that a
       write implies the chip enable and that a gated pin rises only with
       its enable.
     - make gating-compare (tests/gating_compare), seen to fail on four
       broken copies.
   * - P8
     - A single-port payload bank serves at most two reads and two writes of
       eight pairs a cycle, so it is idle at least half its cycles, more
       than the two fifths that the plan assumed.
     - minor
     - The measured enable duty (0.387) is used in place of the estimate.
     - Power breakdown of the release's sign-off (runs/power_02.rst).

4 Findings on the service tag ECO of release 1.2
================================================

Release 1.2 reads the IEEE 802.1ad service tag as a VLAN tag at both
levels, as an ECO on the routed databases of release 1.1. The interface
change (*Guingamp-IGB interface*, sections 3.2, 3.3 and 5.1) and the ECO
plan (*Guingamp-IGB release 1.2 ECO plan*) were reviewed against the
requirements alone. The findings are listed below with the fix and the
run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Byte 12 lies in bits 103:96, so the tag reads 0xA888 as a 16-bit
       slice. An RTL patch that compares the slice with 16'h88A8, checked by
       a bench built by the same hand, would pass every check while a real
       service tag stays untagged.
     - serious
     - The RTL patch compares bytes 12 and 13 one at a time. The bench
       patch was written from the interface document by another author and
       builds frames byte by byte (byte 12 = 0x88, byte 13 = 0xA8). The
       netlist patch's vectors set each byte on its own.
     - The stag runs, which fail on release 1.1 and pass on 1.2; values one
       bit away from either tag in stag_edge.
   * - E2
     - The old decode may be carried in complement, or on several nets
       (a cloned gate or a repair buffer). Moving the loads of one net onto
       a true-sense new decode would invert the class or leave a branch on
       the old rule.
     - serious
     - Every net equal to the old match or its complement whose driver is
       not a buffer or inverter of another such net is a cut. Each cut's
       loads move, through an inverter where the senses differ.
     - Equivalence of each ECO'd netlist with the patched RTL (the project's proof, and
       the sign-off's equiv and rtl checks).
   * - E3
     - A repair after the route (a hold buffer, an upsized cell) could be
       written unplaced or unrouted, with timing never read on its wires.
     - serious
     - After repair, new and resized cells go into fill again, every net
       whose pins changed is routed again, and the paths through the patch
       are extracted and reported again. A miss left stops the stage. Only
       the patch's cells and nets may change in repair.
     - The ECO stage's reports (runs port_eco_01, top_eco_01); the
       sign-off's placement, routing and slack checks. Neither level needed
       repair.
   * - E4
     - The routing layer limits and the partition's M6 spine bands are not
       stored with the route settings, so a rerouted net could take a
       reserved track or a layer above the level's top.
     - serious
     - The ECO stage sets the level's routing layers and passes the level's
       bottom and top layers to the router. The spine bands are
       obstructions in the database. The top's ECO starts only when the
       ECO'd partition's abstract equals release 1.1's byte for byte.
     - The floorplan checks on the ECO'd DEFs, which now trace every routed
       wire's layers; the sign-off's routing check; the abstract comparison
       in make.
   * - E5
     - Random vectors match 0x81 0x00 one time in 65,536, so a net that
       matches 15 of the 16 bits would pass as the cut.
     - moderate
     - Half the vectors hold a whole tag, half of those with one of its 16
       bits flipped.
     - The equivalence proofs, which would reject a partial cut.
   * - E6
     - The 16 register nets of bytes 12 and 13 gain loads and are routed
       again, and they also feed the link data and the header CRC.
     - moderate
     - Every path through a rerouted net is reported at SS and FF, and
       repair is held to the patch.
     - The ECO stage's path reports; the sign-off slack check.
   * - E7
     - The outcome table did not say which outcome a configuration request
       takes when its class is over threshold or its queue has no free
       descriptor, which a service-tagged request can now reach.
     - moderate
     - The interface states that a request is never trimmed and takes no
       descriptor, behind either tag.
     - stag_edge (a request under trim pressure, with either tag).
   * - E8
     - The runs listed could pass a design whose top still read the fields
       at offset 14: a double-tagged request, near-miss TPIDs and the
       response's fields were not checked.
     - moderate
     - stag_edge sends double-tagged requests that must go through as
       data and values one bit away from either tag. stag_config reads
       back every register and checks every response field.
     - stag_config fails on a copy with only the partition patched, and on
       one with only the top patched.
   * - E9
     - Fill taken out and placed again over the whole block would replace
       thousands of start cells.
     - moderate
     - Only the fill under each new cell is removed, and the final stage
       fills the gaps left. The sign-off's frozen check does not count
       fill cells as changes.
     - The frozen check and cells_added goal of each ECO sign-off.
   * - E10
     - The byte-for-byte comparison with release 1.1's DEFs had nothing to
       compare against in a clean checkout.
     - moderate
     - eco/base.sha256 holds the hashes of the DEFs of port_route_05 and
       top_route_16, and make stops the ECO when a rebuilt DEF differs.
     - The tag-base step of make signoff.
   * - E11
     - A proof against release 1.1's RTL that merely fails to run would pass
       as the required failure.
     - moderate
     - Only a verdict of not equivalent from a completed proof counts, and
       the sign-off's rtl check is run once on release 1.1's design
       description as well.
     - make eco-equiv-fails (Project checks, section 9).
   * - E12
     - The plan did not name the project's own checks (flat timing, scan
       shift, four-state reset, hold buffers, SLVT share, skew schedule) or
       CI for the ECO levels.
     - moderate
     - make eco-checks runs every own check on the ECO'd layouts, and CI
       runs the ECO configurations' lock, design and bench checks.
     - make signoff; CI steps eco-apply and eco-signoff-ci.
   * - E13
     - The ID register does not tell a host whether service-tagged requests
       are recognised.
     - minor
     - No change, since no register changes in this release. The interface
       says so.
     - None needed.

5 Findings on the spare cells of release 1.3
============================================

The spare plan (*Guingamp-IGB specification*, section 8.3, with the skew
schedule of section 5.4) was reviewed against the requirements, working
concrete cases through the spare'd layouts of runs port_spare_01 and
top_spare_01 as they stood during the review. The review's timing trials
edited the netlist in memory in the timer and were not kept as project
runs. The findings are listed below with the fix and the check or run
that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A fix of one flop and four gates beside each level's tag decode.
       The worst paths into the decode's registers hold +61.4 ps at SS in
       the partition (u_read.beat_data[103] to u_frame.cur_trim) and
       +40.5 ps at the top (into u_admission.config_fields[18]). Four
       spare gates of the nearest cluster in series add 89 to 104 ps, and
       the trial ended at -27.1 ps (partition, spare_14, 13 um away) and
       -6.2 ps (top, spare_20). The plan had counted wire alone, on a
       slack that was not measured on these paths.
     - serious
     - None in the layout, since this release resizes and moves no cell
       of release 1.2. The plan now counts gate delay and states that a
       fix on the decode paths can put one spare gate in series, and that
       a deeper fix there is not a metal-only change.
     - The review's timing trial; the slack histogram of port_spare_01.
   * - S2
     - spare_09_flop0, 5 um from the write data pin wd_in[0] of
       u_payload.g_pair[6].u_low, with its QN on that pin. Its leaf behind
       the bank pair's write gate arrives at 224.7 ps at FF and the
       macro's clock at 231.0 ps, so the schedule's early macro branch
       gives no margin here, and hold misses by 9.3 ps (11.0 ps through
       the cluster's inverter). Setup has +606.7 ps.
     - serious
     - A spare flop that drives an SRAM input goes through the cluster's
       buffer and both inverters as a hold stage, and the path is timed at
       FF before the fix is taken (specification, section 8.3; integration
       notes, section 14).
     - The review's timing trial. The hold stage's delay was not measured.
   * - S3
     - Each spare flop took the nearest leaf of any clock or gate. In the
       partition five took rx_clk leaves, and 14 core_clk registers had no
       core_clk spare flop within 27 um (u_crc.bytes[4][0] at 33.9 um). At
       the top 16 of 53 were behind clock gates, among them every flop
       beside the payload banks.
     - moderate
     - Each spare flop takes the clock domain and gate that most
       registers within the radius share, and the nearest leaf of that
       domain. A fix that needs another domain moves the flop's CLK pin
       to a leaf of that domain, a metal-only change.
     - make spare-check, item 5, which fails when a flop's domain is not
       that of most registers near it (seen failing on the layout before
       the fix).
   * - S4
     - The plan's table gave 22 and 53 clusters while the layouts held 26
       and 70, and said the radius bounded every cell for every kind,
       while 5,087 top cells at the die's edges lay more than 45 um from a
       spare flop (101 um at worst).
     - moderate
     - The table gives the reach clusters, which hold no flop, and the
       flop's radius is counted from the registers. The radius is checked
       on the final DEF.
     - make spare-check, items 1 and 4.
   * - S5
     - The wire figure assumed an x2 spare on the second leg, but five of
       the eleven gate kinds are x1 at about 5 ps/fF at SS: 2.01 ps per um
       of distance, 54 ps at 27 um and 90 ps at 45 um, against the plan's
       1.57 ps, 42 ps and 70 ps.
     - moderate
     - The plan gives both figures and adds the gates' own delay.
     - The review's recomputation from the SS Liberty.
   * - S6
     - Each tie net has 24 sinks, not 25, since the flop's clock is on a
       leaf and not on the tie.
     - minor
     - The table says 24.
     - make spare-check, item 2.

The review found no fault in these cases. Every spare output of the
partition was wired to another spare's input with its tie cut (308 nets),
and the incremental route closed with no violation and no cell moved,
spares under the M5 and M6 straps included. No cell of release 1.2 but
fill moved at either level, and every tie net is routed. The spares add
about 0.2% of the partition's power, and a used flop about 1.4 uW, so the
static drop does not move measurably. All four partitions are one master,
so a partition fix lands in every copy, mirrored or not. Not settled: the
same routing trial at the top did not converge within the review's ten
minutes with the stock router (14,914 violations, 47 of them on the
trial's nets), so the pin access of the top's spares is neither shown nor
ruled out; no static drop run was made for the review.

6 Findings on the start pairs and pool write of release 1.4
===========================================================

The change of release 1.4 (*Guingamp-IGB specification*, sections 3.4,
3.5, 3.9 and 11; *Guingamp-IGB interface*, section 5.2) was reviewed
against the requirements in its RTL patch and in the ECO script that
makes it on the routed top, working concrete cases through both. The
review read the gate netlists and the Liberty files and ran no timing or
simulation. The findings are listed below with the fix and the check or
run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - At 12 banks (P = 6) the formula c * P/2 + 2p gave FIFOs 0 and 6
       start pair 0, and FIFOs 1 and 7 start pair 3. Ports 0 and 3
       receiving alike from reset then write the same pair in the same
       cycles, as every port did before the change.
     - moderate
     - The partitions' spread is P div 4, so the starts are
       (c * (P div 2) + p * (P div 4)) mod P. At 16 banks the starts are
       those of the former formula, so the layout and the figures of run
       rx_drop_01 stand. At 12 banks each class's four starts differ.
     - The review's recomputation for P = 6 to 10, and the bench's runs
       with the top at 12 banks (run bank12_01), in which every run that
       reads no threshold's reset value passes except ``workload``,
       ``line_rate`` and ``trim``, which fall short of line rate or lose
       frames at an rx FIFO there. No 12-bank layout was made.
   * - F2
     - 50 of the ECO's new gates stand ahead of the D pins of grant loop
       registers, among them u_grant.head_plus1[32], the loop's worst
       endpoint in run top_place_04. An OR2 in SLVT adds 25 to 32 ps at
       SS against the top's +32.2 ps.
     - moderate
     - The ECO reports every path through its nets at SS and FF and
       repairs its own cells where a path misses its margin, and the
       sign-off times the ECO'd top.
     - Run top_fix_01; the sign-off's timing checks.
   * - F3
     - Two gates of the ECO, NAND2xp5 and NOR2xp33, were of the kinds
       that the flow does not use, and the NOR2xp33 drove eight gates.
     - minor
     - NAND2x1 and NOR2x1 in their place, and the script refuses any
       master among the cells that the flow does not use.
     - The ECO's log.
   * - F4
     - The formula wrote P/2, while 14 and 18 banks are accepted and the
       RTL divides whole numbers. Section 3.5 called the pointers a cell
       index, while they hold i + s.
     - minor
     - The formula uses div, and section 3.5 names the position.
     - Reading of the specification.

The review found no fault in these cases. With the new starts a FIFO is
empty and full where it was, its level and lnk_above follow, a frame's end
and a retire or trim load the head with its derived registers, a read of
two cells across a row wraps to the next row, all 32P cells are used, and
a core reset in mid-traffic brings head and tail back to the start
together. With CREDIT_POOL lowered to 1 while 32 or 255 credits are out,
the free count stays within its range and returns to 1, and since the pool
is never 0 a queued read always finds a credit in the end. A write of 0
with four reads queued changes neither the pool nor the count. The ECO's
58 changed reset bits are those that synthesis gives for the patched RTL,
each OR takes a reset net that is 1 in reset and each AND one that is 0,
the affected registers are clocked without a gate, and scan shift does not
use the new gates.

7 Findings on the write register of release 1.5
================================================

The change of release 1.5 (*Guingamp-IGB specification*, sections 3.4,
3.5, 3.7 and 11; *Guingamp-IGB interface*, sections 5.4 and 6.1) was
reviewed against the requirements in its RTL patch, working concrete
cases through the write scheduler, the payload's address stage and the
grant loop, and in the bench's runs of run rx_drop_02. The findings are
listed below with the fix and the check or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A first form of the change let each cell claim its pair a cycle
       ahead and had the grant loop read around the claims. The workload
       fell to 508.5 Gb/s, because the second cell of a flit often met a
       claim and the flit left with one cell, and a first body flit came
       two cycles after its header while other ports wrote.
     - serious
     - Reads keep their precedence. A cell that meets a read waits in its
       pair's write register, which already stood between the crossbar and
       the bank, so the link goes on.
     - Runs ``workload`` (550.7 Gb/s) and ``order`` (first body flits in
       the next cycle during writes from three ports).
   * - G2
     - A cell waiting in the write register is lost if the next cell for
       that pair loads the register, and a read of its frame must not come
       before it is written.
     - serious
     - The scheduler places no cell in a pair whose register holds one,
       and the waiting cell is written by m + 2 as a yielding write was,
       so the bound of section 3.7 holds.
     - The payload's assertions (no placement into a held register, every
       held cell written within two cycles) in every run, and the bench's
       check of every cell against the model. The first assertion was seen
       to fail with the held check taken out of the scheduler, and the
       second with the held pairs kept from the grant loop.
   * - G3
     - The bank's address register takes the read's row in the cycle in
       which a cell waits, so the cell's own row is lost.
     - serious
     - Each pair keeps the row of its last placed cell, and a waiting cell
       is written there.
     - The bench's check of every cell against the model.
   * - G4
     - With three ports of 300- or 600-byte frames and both thresholds at
       511, trimmed frames take descriptors behind the bodies queued ahead
       of them. A queue reached 15 or 16 descriptors after lnk_above rose
       at 12, and frames were dropped whole for no descriptor (NO_ROOM),
       in release 1.4 too.
     - serious
     - lnk_above rises above 8 of a queue's 16 descriptors. The runs then
       peaked at 11 to 13 descriptors.
     - Runs ``line_rate_short_full`` over the combinations of list b and
       the sweeps of run rx_drop_02.
   * - G5
     - The pair arbitration started from the ingress's class select and
       the FIFO tails, at the head of the path through the crossbar select
       to the pair's write register, which missed setup by 21.2 ps at SS
       in a layout of this change (run top_relayout_01).
     - moderate
     - Each ingress registers its cell's pair a cycle ahead, from the item
       that its register takes and the tail that the placement leaves.
     - The write scheduler's assertion that the registered pair is the
       FIFO's tail pair, in every run; seen to fail at 92 ns of
       ``workload`` when the pair was taken from the old tail.
   * - G6
     - The link can still stop when two partitions' cells meet on a pair,
       or when a cell finds its pair's register holding a cell. No bound
       on such stops per frame is proved; the figures of section 11 are
       measured.
     - moderate
     - A held cell goes first on its pair, so a meeting delays one
       partition by a cycle and leaves the two FIFOs a pair apart.
     - The counts of run rx_drop_02, the line rate runs over their
       clock combinations at 12, 16 and 20 banks, and the runs of
       rx_drift_01 with rx clocks apart by up to 100 ppm. Listed as open
       in the README.
