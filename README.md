# Guingamp-IGB

Guingamp-IGB is a four-port 200GbE oversubscription ingress buffer with
packet trimming and header-first scheduling, for ASAP7 at 1.125 GHz. Each of
four hardened port partitions (`igb_port`) takes its MAC's 256-bit receive
stream, moves it onto the core clock through a two-clock SRAM FIFO, checks
the FCS, splits off the 64-byte header and assigns one of two classes. The
top (`igb_top`) stores bodies in eight per-port, per-class FIFOs across
sixteen payload banks, keeps headers and descriptors, and sends headers
ahead of bodies on a 512-bit egress link with credit return, 576 Gb/s
against 800 Gb/s offered. A body whose class FIFO is above its threshold is
trimmed, and its header goes forward alone with a trim flag, the original
length and a recomputed FCS.

![Routed top level](doc/images/igb_top_relayout_routed.png)

The picture shows the routed top of release 1.5 (runs port_spare_01 and
top_relayout_02), drawn from its DEF by `make relayout-images`
(scripts/layout_picture.py) without wires or the supply mesh: the top's
own standard cells in green, brighter where denser; the four partitions in
orange outlines with their own cells in amber and their rx FIFO macros in
blue, P0 and P1 on the west edge and P2 and P3 mirrored on the east edge;
the sixteen payload banks in two rows of facing pairs, and above them the
header store and the descriptor queue, in blue. The magenta marks are the
top's 70 spare clusters. The pictures of earlier releases are listed in
doc/images/README.rst.

**Status.** Release 1.5 (doc/release_1.5.rst) is signed off. It mends the
frame losses at an rx FIFO below the thresholds of release 1.4. A placed
body cell that meets a read now waits in its pair's write register, so a
read never stops a partition's link, each ingress registers its cell's
pair a cycle ahead, and lnk_above rises above 8 of a queue's 16
descriptors, so that trimmed frames find a descriptor (specification,
sections 3.4, 3.5, 3.7 and 11; design review, section 7). Its patches
`eco/rtl_relayout.patch` and `eco/tb_relayout.patch` follow release 1.4's.
On release 1.4's RTL the bench's four line rate cases (`make
sim-line-cases`) lose frames in 10, 11, 6 and 8 of their 16 clock
combinations, and the runs with rx clocks drifting within 100 ppm (`make
sim-line-drift`) fail 5 of 10; on release 1.5's RTL none of them, and none
of 320 random combinations at 12, 16 and 20 banks, loses a frame, and
every other run of the bench passes in both simulators (runs rx_drop_02
and rx_drift_01). The change cannot be made as an ECO, since only register
names survive synthesis, so the top is laid out anew (flow/relayout.mk,
settings in flow/relayout/settings.tcl) on release 1.3's spare'd
partition, which stays as it is, and takes release 1.3's spare stage. The
top's sign-off of that layout gave SIGNOFF PASS, 30 passed, with 346.37 mW
and 9,493.0 um2 against the goals of 405 mW and 9,500 um2 (run
relayout_signoff_02). `make signoff` on a fresh clone (f7acb1b, layouts of
ab4a35a rebuilt byte for byte) gave SIGNOFF PASS for igb_port_relayout (30
passed) and igb_top_relayout (31 passed), with all 16 own checks passing.
The release runs on the same clone passed at the partition and failed at
the top on its mutant item alone, where the design's bench by itself
catches 25 of 30, as in releases 1.1 to 1.4 (Pending below). `make
signoff` now judges release 1.5 (igb_port_relayout and igb_top_relayout),
and `make relayout-handoff` gathers its hand-off set. Release 1.4's
sign-off is kept as `make signoff-release-1.4`, and releases 1.3 (commit
2673235), 1.2 (9baf645), 1.1 (e8c3ab0) and 1.0 (1a5f860) stay buildable
from their commits, with release 1.3's `make signoff` kept as `make
signoff-release-1.3`. Release 1.4's ECO (flow/fix.mk,
flow/eco/fix_patch.tcl), which the new layout no longer needs, stays in
the tree outside `make signoff` and CI, and runs in `make
signoff-release-1.4` as it did in `make signoff` at 533567c. Its RTL and
bench patches stay in use, since release 1.5's follow them.

## Targets and results

The first table gives release 1.5's figures: the partition of run
port_spare_01, judged with release 1.5's bench, and the new top of run
top_relayout_02, pass B. "Sign-off" marks a figure read by the sign-off
command: the top's from its run with `--record` in run relayout_signoff_02
(with the same figures in `make signoff` on a fresh clone of f7acb1b,
section 3 of that run), the partition's from `make signoff` on the same
clone. The others come from the flow's own extraction or the project's own
checks (`make relayout-checks` in the same run). The SRAMs have
typical-only timing views, so every timing figure through them rests on
those views and is an estimate in that respect.

| Target | Limit | igb_port, 1.5 | igb_top, 1.5 |
|---|---|---|---|
| Clock | 1.125 GHz, 888.9 ps | setup +13.0 ps at SS, sign-off | setup +44.1 ps at SS, +234.0 ps at TT, +270.1 ps at FF, sign-off |
| Hold, SS, TT and FF | 0 | +9.8 ps at FF (func), +10.6 ps (shift), sign-off | +4.1 ps at FF in both modes, sign-off |
| Flat timing through the hierarchy | setup and hold met, both modes | | func setup +30.8 ps at SS, hold +4.3 ps at FF; shift hold +15.8 ps at SS, +4.3 ps at FF |
| Slew and load | Liberty and SDC limits | worst slew 269.7 ps against 320, sign-off | worst slew 297.3 ps against 320 at SS, worst flop clock slew 42.3 ps against 60 at TT, every load within limit, both modes, sign-off |
| Uncertainty | setup 27 ps, hold 8 ps | in the SDC, sdc check passes | in the SDC, sdc check passes |
| MAC input delay | 45% of 1.28 ns | 600 ps at the partition pin | 576 ps, sdc check passes |
| Fabric output delay | 50% of 888.9 ps | | 444 ps, sdc check passes |
| Credit input delay | 45% of 888.9 ps | | 400 ps, sdc check passes |
| core_clk insertion | 595 ps at partition flops, 380 ps to the pin, 215 ps inside | 193.1 ps inside at SS | 298.2 ps to the pin, 470.6 ps in all at SS (doc/skew_schedule.rst) |
| rx_clk insertion | 350 ps, 100 ps to the pin, 250 ps inside | 184.0 ps inside at SS | 64.7 to 65.2 ps to the pin, 239.0 ps in all at SS |
| Skew outside scheduled groups | 80 ps in a partition, 100 ps through the hierarchy | 13.6 ps at SS, 12.3 ps at FF | 50.6 ps at SS, 41.4 ps at FF through the hierarchy |
| Scheduled offsets | within 20 ps of target at SS and FF, 150 ps at most | FIFO macros -75.3 ps at SS (target -80), -38.4 ps at FF (target -45) | 21 macros -74.2 ps at SS, -36.4 ps at FF |
| Hold buffers | 8% of cell area in a partition, 10% at the top | 5.09%, spares counted apart | 4.85% (doc/hold_buffers.rst) |
| SLVT share | 25% of cells | 0.03% | 12.11% (flow's report with spares) |
| Partition outline | 2:1, 53% starting utilization, 8,539 um2 | 65.34 x 130.68 um, 8,538.6 um2, 53.3% planned, 64.4% final | |
| Top outline | 102,681 um2 | | 362.88 x 282.96 um, 102,681 um2 |
| Top channels | 12 um | | 5.40 to 7.56 um (make check-floorplan-top) |
| Static IR drop | 3% per rail: 0.5% partition, 2.5% top | VDD 0.306%, VSS 0.336%, sign-off | VDD 1.31%, VSS 1.51%, sign-off |
| Power, goal of 1.1 | 40.0 mW partition, 405.0 mW top | 34.11 mW on the workload run at TT, sign-off | 346.37 mW on the workload run at TT, sign-off |
| Cell area, goal of 1.1 | 4,250 um2 partition, 9,500 um2 top | 4,230.0 um2, sign-off | 9,493.0 um2 with the spares, sign-off |
| Spares, plan of 1.3 | spares and ties of the plan | as in 1.3, the same layout: 308 spares and 26 ties in 26 clusters | 823 spares and 70 ties in 70 clusters, 95.86 um2; no cell of the routed top removed, moved or resized, sign-off; reach 36.88 um against 45 (make relayout-spare-check-top) |
| Throughput | 540 Gb/s | 550.7 Gb/s, workload run (bench) | same run |
| Cells | about 116,000 placed in all | 22,955 placed | 59,978 placed at the top, 151,798 in all |
| Macros | 37 | 4 fakeregfile_64x64 | 16 + 4 + 1 |
| Coverage | 90% lines and branches | 100% and 100% | 99.6% and 99.5%, sign-off |
| Mutants | 85%, control 70% | 93.3%, 85.0%, sign-off | 86.7% (26 of 30), 85.0% (17 of 20) with the extra bench, sign-off; 83.3% by the design's bench alone (relayout_signoff_01) |
| Route | no faults | 0 | 0 router markers, lvs passes, sign-off |
| DRC | no class beyond a stock block's | 0, sign-off | 0, sign-off (sampled windows) |
| Sign-off verdict | SIGNOFF PASS | PASS in `make signoff` on a fresh clone of f7acb1b (30 passed) and with `--release` (relayout_signoff_02) | PASS with `--record` (30 passed) and in `make signoff` on a fresh clone of f7acb1b (31 passed), `--release` **FAIL** on mutants alone (relayout_signoff_02) |

The table below gives each figure of release 1.4 (the partition of run
port_spare_01 and the ECO'd top of run top_fix_01, built again by commit
533567c) first, then those of release 1.3 (runs port_spare_01 and
top_spare_01, commit 91fa85d), release 1.2 (runs port_eco_01 and
top_eco_01, commit 9baf645), release 1.1 (runs port_route_05 and
top_route_16, commit e8c3ab0) and release 1.0 (runs port_route_04 and
top_route_15, commit 1a5f860) in parentheses, in that order. "Sign-off"
marks a figure read by the sign-off command: for 1.4 in `make signoff` on
a fresh clone of 533567c (run clean_signoff_08, configurations
igb_port_fix and igb_top_fix), for 1.3 in `make signoff` on a fresh clone
of 91fa85d (run clean_signoff_06), for 1.2 in clean_signoff_05, for 1.1 in
clean_signoff_04 and for 1.0 in clean_signoff_03. The others come from the
flow's own extraction or the project's own checks in the same run (`make
fix-checks` for 1.4). A figure that a release did not change is given once
with "same".

| Target | Limit | igb_port, 1.4 (1.3; 1.2; 1.1; 1.0) | igb_top, 1.4 (1.3; 1.2; 1.1; 1.0) |
|---|---|---|---|
| Clock | 1.125 GHz, 888.9 ps | setup +13.0 ps at SS, sign-off (same; +12.1; +13.0; +23.5) | setup +32.0 ps at SS, +157.0 ps at TT, +194.2 ps at FF, sign-off (+32.2, +157.1, +194.3; same; same; +26.7, +198.2, +254.6) |
| Hold, SS, TT and FF | 0 | +9.8 ps at FF (func), +10.6 ps (shift), sign-off (same; +9.7, +10.5; same; +4.7, +7.3) | +4.8 ps at FF in both modes, sign-off (same; same; same; +4.4) |
| Flat timing through the hierarchy | setup and hold met, both modes | | func setup +21.8 ps at SS, hold +5.8 ps at FF; shift hold +20.4 ps at SS, +5.8 ps at FF (same; +20.5, +5.8, +20.4, +5.8; same; +18.4, +5.1, +18.0, +5.1) |
| Slew and load | Liberty and SDC limits | worst slew 269.7 ps against 320, sign-off (same; same; 269.6; 200.7) | worst slew 315.4 ps against 320, every load within limit, both modes, sign-off (same; 315.6; same; 301) |
| Uncertainty | setup 27 ps, hold 8 ps | in the SDC, sdc check passes | in the SDC, sdc check passes |
| MAC input delay | 45% of 1.28 ns | 600 ps at the partition pin | 576 ps, sdc check passes |
| Fabric output delay | 50% of 888.9 ps | | 444 ps, sdc check passes |
| Credit input delay | 45% of 888.9 ps | | 400 ps, sdc check passes |
| core_clk insertion | 595 ps at partition flops, 380 ps to the pin, 215 ps inside | 193.1 ps inside at SS (same; same; 192.1; 191.1) | 278.5 ps to the pin, 450.5 ps in all at SS (same; same; 278.5, 449.5; 259.0, 436.3; doc/skew_schedule.rst) |
| rx_clk insertion | 350 ps, 100 ps to the pin, 250 ps inside | 184.0 ps inside at SS (same; same; same; 179.0) | 64.7 to 65.2 ps to the pin, 239.0 ps in all at SS (same; same; same; 63.9, 235.9) |
| Skew outside scheduled groups | 80 ps in a partition, 100 ps through the hierarchy | 13.6 ps at SS, 12.3 ps at FF (same; same; 12.6, 12.3; 13.0, 14.0) | 43.0 ps at SS, 32.8 ps at FF through the hierarchy (same; same; same; 42.2, 36.5) |
| Scheduled offsets | within 20 ps of target at SS and FF, 150 ps at most | FIFO macros -75.3 ps at SS (target -80), -38.4 ps at FF (target -45) (same; -75.2, -38.4; same; -74.5, -44.8) | 21 macros -82.1 ps at SS, -41.7 ps at FF (same; -82.0, -41.6; same; -61.4, -33.3) |
| Hold buffers | 8% of cell area in a partition, 10% at the top | 5.09%, spares counted apart (same; 5.13%; 5.13%; 5.13%) | 6.17% (same; 6.23%; 6.23%; 5.88%; doc/hold_buffers.rst) |
| SLVT share | 25% of cells | 0.03% (same; same; same; 0%) | 11.53% (11.45%; 11.58%; 11.59%; 12.22%) |
| Partition outline | 2:1, 53% starting utilization, 8,539 um2 | 65.34 x 130.68 um, 8,538.6 um2, 53.3% planned, 64.4% final | |
| Top outline | 102,681 um2 | | 362.88 x 282.96 um, 102,681 um2 |
| Top channels | 12 um | | 5.40 to 7.56 um (make check-floorplan-top) |
| Static IR drop | 3% per rail: 0.5% partition, 2.5% top | VDD 0.306%, VSS 0.336%, sign-off (same; same; same; 0.403%, 0.442%) | VDD 1.39%, VSS 1.51%, sign-off (1.39%, 1.50%; same; same; 1.49%, 2.17%) |
| Power, goal of 1.1 | 40.0 mW partition, 405.0 mW top | 34.07 mW on the workload run at TT, sign-off (33.97; 33.93; 33.92; 42.48) | 346.24 mW on the workload run at TT, sign-off (345.51; 345.29; 345.28; 436.40) |
| Cell area, goal of 1.1 | 4,250 um2 partition, 9,500 um2 top | 4,230.0 um2, sign-off (same; 4,193.6; 4,192.9; 4,249.9) | 9,440.2 um2, sign-off (9,433.2; 9,337.3; 9,336.8; 10,328.5) |
| Spares, plan of 1.3 | spares and ties of the plan, none removed, moved or resized | as in 1.3, the same layout: 308 spares and 26 ties in 26 clusters, 36.45 um2, 1.48% of cells; 0 removed, resized, moved; 77 nets rerouted, sign-off; reach 24.35 um against 27 (make spare-check) | as in 1.3, none taken by the ECO: 823 spares and 70 ties in 70 clusters, 95.86 um2; reach 37.58 um against 45 (make fix-spare-check-top) |
| ECO, goals of 1.2 | at most 100 cells added, none moved | (1.2: 14 added, 5 removed, 0 resized, 0 moved, 39 nets rerouted) | 1.4: 80 added, 0 removed, resized or moved, 465 nets rerouted, sign-off (1.2: 12 added, 7 removed, 0 resized, 0 moved, 40 nets rerouted) |
| Throughput | 540 Gb/s | 552.8 Gb/s, workload run (bench) (552.7; same; same; same) | same run |
| Cells | about 116,000 placed in all | 22,955 placed (same; 22,621; 22,612; 23,144) | 60,990 placed at the top, 152,810 in all (60,910, 152,730; 60,017, 150,501; 60,012, 150,460; 61,634, 154,210) |
| Macros | 37 | 4 fakeregfile_64x64 | 16 + 4 + 1 |
| Coverage | 90% lines and branches | 100% and 100% with the bench of 1.4 (same; same; 99.7%, 99.3%; 99.7%, 99.4%) | 99.6% and 99.5% (same; same; 99.6%, 99.2%; same) |
| Mutants | 85%, control 70% | 93.3%, 85.0%, sign-off, also at a release (same; same; 93.3%, 85.0%; 90.0%, 85.0%) | 86.7% (26 of 30), 85.0% (17 of 20) with the extra bench, sign-off; 83.3% by the design's bench alone, **missed** at a release (release_06); a new draw of the fixed RTL (1.3: 86.7% with the extra bench, 83.3% alone, **missed** at a release; 1.2 and 1.1 the same; 1.0: 86.7%, 85.0% in both) |
| Route | no faults | 0 | 0 router markers, lvs passes, sign-off |
| DRC | no class beyond a stock block's | 0, sign-off (36 of 98 windows) | 0, sign-off (sampled windows) |
| Sign-off verdict | SIGNOFF PASS | 1.4: PASS in `make signoff` on a fresh clone of 533567c (clean_signoff_08) and with `--release` (release_06); 1.3: PASS in `make signoff` (clean_signoff_06) and with `--release` (release_05); 1.2: PASS in `make signoff` (clean_signoff_05) and with `--release` (release_03); 1.1 and 1.0: PASS in both | 1.4: PASS in `make signoff` on a fresh clone of 533567c (clean_signoff_08), `--release` **FAIL** on mutants alone (release_06); 1.3: PASS in `make signoff` (clean_signoff_06), `--release` **FAIL** on mutants alone (release_05); 1.2: PASS, `--release` **FAIL** on mutants alone (release_04); 1.1: PASS, `--release` **FAIL** on mutants alone (release_02); 1.0: PASS in both on 1a5f860 |

## Closed and open

The figures of release 1.5 come from the working runs rx_drop_02,
rx_drift_01, top_relayout_02 and relayout_signoff_02 on the layout files
of ab4a35a, which the later commits leave as they are, and from `make
signoff` on a fresh clone (run relayout_signoff_02, section 3). Those of
release 1.4 come from 533567c (run clean_signoff_08 and the release runs
and hand-off on its checkout, release_06) and the working runs top_fix_01,
rx_drop_01, mutants_02 and bank12_01, those of release 1.3 from 91fa85d
(run clean_signoff_06) and the release runs on that checkout (release_05),
and those of the earlier releases from the runs named for them.

Closed:
- Release 1.5 (doc/release_1.5.rst): the write register, the registered
  pair and the descriptor limit (eco/rtl_relayout.patch), with the bench's
  bank parameter and the runs `line_rate_short` and `line_rate_short_full`
  (eco/tb_relayout.patch). The line rate cases and the drift runs fail on
  release 1.4 and pass on release 1.5, every run of the bench passes in
  both simulators, the clock sets, random starts and runs with plusargs
  pass, and three new assertions were each seen to fail on a bad copy of
  the RTL (runs rx_drop_02 and rx_drift_01; design review, section 7).
- Release 1.5's layout: the top laid out anew on release 1.3's spare'd
  partition, with the kit's via resistance in the routed extraction, a
  routed slew target of 305 ps and its one far flop clock pin moved to a
  nearer leaf (run top_relayout_02). SIGNOFF PASS for igb_top_relayout, 30
  passed (relayout_signoff_02), and for igb_port_relayout, 29 passed
  (relayout_signoff_01). `make signoff` on a fresh clone of f7acb1b gives
  SIGNOFF PASS at both levels with all 16 own checks passing, `--release`
  passes at the partition, and `make relayout-handoff` passed its model,
  abstract and SDC checks (relayout_signoff_02; integration notes, section
  12.7).
- The two pins of release 1.5's first sign-off (relayout_signoff_01): the
  data pin at 320.2 ps is at 297.3 ps of worst slew now, and the flop
  clock pin at 60.008 ps at 42.3 ps of worst flop clock slew.
- Release 1.4's change and ECO (doc/release_1.4.rst): the body FIFOs'
  start pairs (specification, section 3.4) and the ignored write of 0 to
  CREDIT_POOL (interface, section 5.2), made by a scripted ECO on release
  1.3's routed top with 80 cells added and none removed, moved or resized;
  the ECO'd top proved equal to the fixed RTL by the project's own proof
  and the sign-off's equiv check; the new runs `line_rate` and
  `config_pool` and the restored counter identities pass on the fixed RTL
  in both simulators, every clock set, random starts and the runs with
  plusargs, and fail on release 1.3's; the goals of release 1.1 hold
  (34.07 mW and 4,230.0 um2 in the partition, 346.24 mW and 9,440.2 um2
  at the top); `make signoff` on a fresh clone of 533567c gives SIGNOFF
  PASS for igb_port_fix and igb_top_fix with all 17 own checks passing
  (clean_signoff_08; now `make signoff-release-1.4`), `--release` passes at the partition (release_06),
  and `make fix-handoff` on the same checkout passed its model, abstract
  and SDC checks (integration notes, section 12.6).
- The top's survivor 23 of the fixed RTL's draw: run `order`'s latency
  check had lost its reads of bank pair 2 when the start pairs moved, and
  its lead frame now takes its length from the start pair formula; the
  check fails on the mutant in 15 of 15 clock set and seed combinations
  and passes on the design (run mutants_02).
- The interface settles a cut frame against a runt, the counters of a
  frame with several conditions, BYTES of a cut frame, TRIMS and
  TOP_TRIMS of a discarded frame, what a counter read covers, the bits
  above a field, RX_DROPS around rx_rst_n_N, fab_tx_valid in core reset
  and how the cycles after a reset release are counted (interface,
  sections 3.2, 5.1 to 5.3 and 7).
- Release 1.3's spares (doc/release_1.3.rst): 26 clusters in the
  partition and 70 at the top, placed by a scripted stage on release 1.2's
  routed databases with no cell of release 1.2 removed, moved or resized,
  every input tied, every output open and each spare flop clocked in the
  domain of the registers near it; the plan in the specification, section
  8.3, and its use in the integration notes, section 14. The project's own
  spare check holds each layout to the plan and was seen to fail on three
  bad DEFs (project checks, section 11).
- Release 1.2's change and ECO (doc/release_1.2.rst): service tags read at
  both levels, made as a scripted ECO on release 1.1's routed databases
  (14 and 12 cells added, 5 and 7 removed, none moved), with `make
  signoff` from a fresh clone giving SIGNOFF PASS for both ECO
  configurations (clean_signoff_05), `--release` passing at the
  partition (release_03) and failing at the top on its mutant draw alone
  (release_04), as release 1.1's did.
- Release 1.1, commit e8c3ab0 (doc/release_1.1.rst): `make signoff` from a
  fresh clone gives SIGNOFF PASS at both levels with the goals of release
  1.1 met and the own checks passing (clean_signoff_04); `signoff run
  --release` passes at the partition; `make handoff` built the hand-off
  set and its checks passed (release_02; integration notes, section 12).
- `make eco-handoff` on the release checkout built release 1.2's hand-off
  set and passed its model, abstract and SDC checks (release_03).
- Release 1.0, commit 1a5f860 (doc/release_1.0.rst): `make signoff` and
  `--release` pass at both levels (clean_signoff_03, release_01).
- The power and area goals of release 1.1, held by release 1.2: the
  partition at 33.93 mW and 4,193.6 um2 (goals 40.0 mW and 4,250 um2), the
  top at 345.29 mW and 9,337.3 um2 (405.0 mW and 9,500 um2).
- The reviews: of the architecture and plan (design review, sections 1 and
  2), of release 1.1's clock gates (section 3, P1 to P8), of release
  1.2's change and ECO plan (section 4, E1 to E13), of release 1.3's
  spare plan (section 5, S1 to S6) and of release 1.4's change and ECO
  (section 6, F1 to F4), each finding with its fix and run.
- Specification, interface, design review, integration notes, skew
  schedule and hold-buffer tables in `doc/`, and two Murphi models of the
  egress protocol and grant pipeline (`make model`), which pass and catch
  their faulty variants.
- A self-checking testbench with a reference model, whose runs pass in
  Verilator and in the four-state simulator, its release 1.2 patch with
  the service tag runs and its release 1.4 patch with `line_rate`,
  `config_pool` and the counter identities of release 1.1.
- Flat timing across the hierarchy in both modes at SS and FF, the skew
  schedule, the hold-buffer shares, the four-state reset check, the scan
  shift checks of both levels (the spare flops held off every chain), the
  floorplan checks and the spare check, on the ECO'd top and the spare'd
  partition (`make fix-checks`).
- Equivalence: each level's synthesized netlist against its RTL (`make
  equiv-port`, `make equiv-top`); each ECO'd netlist against the patched
  RTL and, register by register, against its synthesized netlist, and not
  equivalent to release 1.1's on exactly the registers that the tag decode
  feeds (project checks, section 9); each spare'd netlist against the
  patched RTL (`make spare-equiv-port`, `make spare-equiv-top`); the
  ECO'd top against the fixed RTL (`make fix-equiv-top`, project checks,
  section 12).
- `make ci` on fresh clones with an empty HOME: 11 steps passed on
  4d45d24 in 19 minutes 39 seconds, with release 1.5's lock, design and
  bench checks and the line rate cases among them, and 12 on f7acb1b in
  19 minutes 48 seconds beside `make signoff` on another clone, before
  release 1.4's configuration step left the list (relayout_signoff_02).
- `make ci` on a fresh clone of 533567c with an empty HOME: 10 steps passed, in 17 minutes 33 seconds beside a sign-off run (release_06). The step for release 1.4 runs the lock, design and bench checks of igb_port_fix and igb_top_fix on the patched sources, in place of those of releases 1.2 and 1.3.

Pending:

| Item | Reason |
|---|---|
| igb_top_relayout:mutants:all | tool: at a release only, where the design's bench alone counts: 83.3% (25 of 30, bar 85%) with survivors 7, 14, 28, 29 and 31 (relayout_signoff_02); the ordinary run passes the item (86.7%). Survivor 14 is the same mutant as in releases 1.1 to 1.4, the test pin of the write gate on partition 1's rx FIFO SRAM 3 tied high, which the sign-off's rule would set aside when its analysis ends, and which gives no verdict there, while the project's own proof (`make survivor-proof`) shows that it changes no output. Without it the item would read 25 of 29 (86.2%). Survivors 7 (a byte of the partition's body mask that the egress masks again), 28 (an FCS bit in a cut frame's status), 29 (a body beat with no reservation since reset) and 31 (`lnk_last` on a beat that the top does not read) no port shows, as in release 1.4. |
| igb_top_fix:mutants:all | tool: release 1.4's row; at a release only, where the design's bench alone counts: 83.3% (25 of 30, bar 85%) with survivors 8, 14, 28, 29 and 31 (release_06); the ordinary run passes the item (86.7%). Survivor 14 ties high the test pin of the write gate on partition 1's rx FIFO SRAM 3, which the sign-off's rule sets aside when its analysis ends; its proof left an empty log under the command's CPU limit of 20 s and the analysis stopped on "The network is combinational" with a miter output asserted in frame 0, while the project's own proof (`make survivor-proof`) shows that it changes no output. Survivors 8 (a byte of the partition's body mask that the egress masks again), 28 (an FCS bit in a cut frame's status), 29 (a body beat with no reservation since reset) and 31 (`lnk_last` on a beat that the top does not read) no port shows (release 1.2's tb/README.rst, section 3.3). |
| igb_top_spares:mutants:all | tool: release 1.3's row, not run again after release_05; the same survivor 14 failed in the same way in release 1.4's release run (release_06); at a release 83.3% by the design's bench with survivors 8, 14, 28, 29 and 31 (release_05); survivor 14's proof gives no verdict within the sign-off's CPU limit of 20 s, while the project's own proof (`make survivor-proof`) shows it changes no output. Release 1.4 replaces this configuration. |
| igb_top_eco:mutants:all | tool: release 1.2's row, the same draw and survivors at a release (release_04), not run again. |
| igb_top:mutants:all | tool: release 1.1's row (runs release_02 and release_04), not run again; its survivor 13 is the same gate's mutant. |

These rows stand here and not in `signoff/pending`, since their ordinary
runs pass the item and the sign-off fails a pending row under which
nothing fails; `signoff/pending` is empty.

Open:
- No bound on the cycles in which release 1.5's link still stops is
  proved. A link stops only when two partitions' cells meet on a pair or
  a cell finds its pair's write register holding a cell, and the counts
  of run rx_drop_02 (0.013 to 0.119 cycles a cell against 0.46 to 0.49 in
  hand) are measured, not derived (design review, G6). The runs with rx
  clocks drifting within 100 ppm (rx_drift_01) are measured too, over 6
  fixed and 160 random combinations.
- The sign-off's extraction and the flow's differ net by net: on release
  1.5's top most long nets read lower at sign-off, a few up to 9.2 ps of
  slew higher at SS, so the routed limit repair works to 305 ps against
  the libraries' 320 ps (run top_relayout_02). The flow's extraction of
  the sign-off's own layout export gave the flow's figures, so the two
  extraction tools differ; that was not looked into further.
- At a release the top's mutant item fails by the design's bench alone (Pending, igb_top_relayout:mutants:all).
- At 12 banks the start pairs are distinct within each class, and the
  bench's runs with the top at 12 banks pass but for four that expect the
  16-bank threshold reset values and three that lose line rate or frames
  (workload 529.7 Gb/s, line_rate 68 frames lost, trim; run bank12_01).
  No 12-bank layout was made (design review, F1).
- A layout of both levels anew from the changed RTL came out over release
  1.1's area goals (4,276.4 um2 in the partition and 9,707.6 um2 at the
  top before spares, against 4,250 and 9,500) with 1 ps of setup at the
  top; its cause was not looked into (run route_17).
- A metal-only use of several of the top's spare clusters at once is not
  shown: in the trial (`make spare-trial-top`) one cluster routed clean,
  but the four focus clusters at once left 2,266 markers after the
  router's passes and its mending, most on base nets torn up around the
  new ones, while the spare stage's own route on the same layout closed
  with none. The cause was not found (top_spare_01, section 4). In the
  partition all 26 clusters at once routed clean.
- The tag decode paths hold +61.4 ps at SS in the partition and +40.5 ps
  at the top, so a fix there can put one spare gate in series and no more
  (design review, S1; specification, section 8.3). A spare flop that
  drives an SRAM input needs the cluster's buffer and inverters as a hold
  stage, whose delay on such a path was not measured (S2).
- Spares are about 1.5% of each level's cells against an aim near 1%: the
  grid and focus clusters alone are 1.1%, and the reach clusters at the
  die's edges and beside the macros add the rest.
- Thin margins, all met: the top's cell area 7.0 um2 under its goal of
  9,500 um2, less than the spread between layout runs of one RTL (run
  top_relayout_01); hold +4.1 ps at FF at the top and +9.8 ps in the
  partition; the partition's setup +13.0 ps at SS; the partition's
  core_clk macro branch at -69.2 ps at SS on its fastest flavours, 10.8 ps
  inside its tolerance.
- The top's routing-stage global route of release 1.1 overflows 13 edges
  in the centre column; the detailed route closed with no marker. The
  long scan hops that the chain order by gate group makes were bounded in
  the ECO of release 1.1, not shortened at the stitch (top_route_16).
- A level's GDS stream is not byte for byte the same when made again, and
  the top's sign-off counts a partition only with a run on the same GDS:
  a partition's GDS must not be made again after its sign-off.
- The cell total: about 151,800 placed cells (59,978 at the top, 22,955 in
  each partition, spares included) against about 116,000 (specification,
  section 10.1).
  PAYLOAD_BANKS stays at 16 (run synth_01).
- The SRAMs have typical-only timing views, so every path through them is
  an estimate (doc/integration.rst, section 11).
- The sign-off's power estimate holds each SRAM twice over, with its
  Liberty power and the fixed power that the requirements assume for it,
  by the command's stated rule; no limit bounds the power itself, and the
  goals of release 1.1 are judged on that estimate.
- The sign-off's drc judges a sample of windows, and its constraint audit
  at the top takes over an hour on one thread (patience 5).
- The top's timing model's reset arcs are not measured (integration notes,
  section 13).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `port/` the partition, `top/` the top |
| `tb/` | testbench, reference model, behavioural macro models |
| `tests/` | the four-state reset check, the scan shift check, the lockstep comparison of the clock gates against release 1.0, the clock gate checks of the extra bench, the survivor proof, the bad DEFs of the spare check, the sweep of `line_rate` over clock combinations and the bench copy at 1 fs of the drift runs |
| `model/` | Murphi models of the egress protocol and the grant pipeline |
| `constraints/` | SDC per level and mode (func, shift) |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing, ECO and views, one Tcl script per stage; `flow/eco/` the ECO engine, the service tag ECO of release 1.2 and the start pair and pool write ECO of release 1.4 (`fix_patch.tcl`, run by `flow/fix.mk`); `flow/spare/` the spare stage of release 1.3 and its trial; `flow/relayout.mk` and `flow/relayout/` the new layout of the top for release 1.5 |
| `scripts/` | the project's own layout checks (floorplan and scan targets, clock targets, the spare check) and the power breakdown |
| `eco/` | the RTL and bench patches of releases 1.2, 1.4 and 1.5, and the hashes of release 1.1's and release 1.2's DEFs |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | specification, interface, design review, protocol models, checks, integration notes |
| `runs/` | run table and run records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The test command is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, synthesis and the partition's flow through global placement with
its stage checks, equivalence of that netlist against the RTL, the early
constraint and tap checks of both levels, the floorplan and scan target
checks, the lockstep comparison of the RTL against release 1.0 (`make
gating-compare`) and the equivalence proof of the top's surviving clock
gate mutant (`make survivor-proof`), applies the patches in `eco/` to a
clean copy and runs the lock, design and bench checks of release 1.5's
configurations on the patched sources, runs the
line rate cases (`make sim-line-cases`), and ends with a line of passed
and failed steps. `.ci/run` installs what it needs and calls it. `make help`
lists the other targets: `make sim` runs release 1.1's testbench and `make
sim-fix` release 1.4's (with `sim-fix-four-state`, `sim-fix-clocks`,
`sim-fix-random` and `sim-fix-args`), `make model` the Murphi models
(outside CI), `make signoff` rebuilds release 1.3's spare'd partition,
lays out release 1.5's top anew (`make relayout-top relayout-spare-top
relayout-gds-top`), judges igb_port_relayout and igb_top_relayout and
runs the project's own checks (`make relayout-checks`; about 85 minutes from a checkout with the layouts built, and 10 more to build them, in run relayout_signoff_02, most of it the top's sign-off),
`make relayout-handoff` gathers each level's GDS, LEF, Liberty views,
netlist, SPEF, SDCs and list of spares into `build/handoff_relayout` and
checks the views and SDCs, `make relayout-images` draws the picture above,
`make line-rate-sweep` runs `line_rate` over random clock combinations,
`make sim-line-cases` runs release 1.5's line rate cases over their fixed
clock lists at 16 and 20 banks, `make sim-line-drift` runs them and random
sweeps on a copy of the bench at 1 fs with rx clocks anywhere within 100
ppm, `make signoff-release-1.4` (with `make fix-handoff`), `make
signoff-release-1.3`, `make signoff-release-1.2` and `make
signoff-release-1.1` (with `make spare-handoff`, `make eco-handoff` and
`make handoff`) do the same for the earlier releases, and `make
doc-images`, `make eco-images`, `make spare-images` and `make fix-images`
draw the pictures of the earlier releases from their final DEFs.

The project needs the ASAP7 kit and its platform under `$FLOW_HOME`, the
`signoff` command, which is the project's sign-off (only SIGNOFF PASS is
signed off), OpenROAD and KLayout for the GDS merge and the abstract
check, Python 3 with NumPy for the pictures, rumur for `make model`, and
the tools
named in `tools/README.rst`, which also says which tool runs each step.
