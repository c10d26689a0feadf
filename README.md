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

![Routed top level](doc/images/igb_top_routed.png)

The picture shows the routed top of run top_route_16, drawn from its DEF
by `make doc-images` (scripts/layout_picture.py) without wires or the
supply mesh: the top's own standard cells in green, brighter where denser;
the four partitions in orange outlines with their own cells in amber and
their rx FIFO macros in blue, P0 and P1 on the west edge and P2 and P3
mirrored on the east edge; the sixteen payload banks in two rows of facing
pairs, and above them the header store and the descriptor queue, in blue.

**Status.** Release 1.1 is commit e8c3ab0 (doc/release_1.1.rst). It
recovers power and area at both levels against release 1.0 (commit
1a5f860, doc/release_1.0.rst) by clock gates on every SRAM clock pin and
on wide data registers and by the top's sizing at a low area price. `make
signoff` on a fresh clone of e8c3ab0 rebuilt the layouts of runs
port_route_05 and top_route_16 byte for byte and gave SIGNOFF PASS at both
levels, with the goals of release 1.1 met and the project's own checks
passing (run clean_signoff_04). `signoff run --release` on the same
checkout gave SIGNOFF PASS at the partition and SIGNOFF FAIL at the top on
the mutant check alone, by one mutant that changes no output (run
release_02; Pending below), and `make handoff` there built and checked the
hand-off set. Release 1.0 gave SIGNOFF PASS at both levels in both kinds
of run (runs clean_signoff_03, release_01).

## Targets and results

The table gives each figure of release 1.1 (runs port_route_05 and
top_route_16, commit e8c3ab0) with that of release 1.0 (runs port_route_04
and top_route_15, commit 1a5f860) after it. "Sign-off" marks a figure read
by the sign-off command in `make signoff` on a fresh clone of the
release's commit (clean_signoff_04 for 1.1, clean_signoff_03 for 1.0);
the others come from the flow's own extraction or the project's own checks
in the same run (`make flat-timing`, `make skew-schedule`, `make
hold-buffers`, `make check-floorplan-top`).
The SRAMs have typical-only timing views, so every timing figure through
them rests on those views and is an estimate in that respect.

| Target | Limit | igb_port, 1.1 (1.0) | igb_top, 1.1 (1.0) |
|---|---|---|---|
| Clock | 1.125 GHz, 888.9 ps | setup +13.0 ps at SS, sign-off (+23.5) | setup +32.2 ps at SS, +157.1 ps at TT, +194.3 ps at FF, sign-off (+26.7, +198.2, +254.6) |
| Hold, SS, TT and FF | 0 | +9.7 ps at FF (func), +10.5 ps (shift), sign-off (+4.7, +7.3) | +4.8 ps at FF in both modes, sign-off (+4.4) |
| Flat timing through the hierarchy | setup and hold met, both modes | | func setup +20.5 ps at SS, hold +5.8 ps at FF; shift hold +20.4 ps at SS, +5.8 ps at FF (`make flat-timing`; 1.0: +18.4, +5.1, +18.0, +5.1) |
| Slew and load | Liberty and SDC limits | worst slew 269.6 ps against 320, sign-off (200.7) | worst slew 315.6 ps against 320, every load within limit, both modes, sign-off (301) |
| Uncertainty | setup 27 ps, hold 8 ps | in the SDC, sdc check passes | in the SDC, sdc check passes |
| MAC input delay | 45% of 1.28 ns | 600 ps at the partition pin | 576 ps, sdc check passes |
| Fabric output delay | 50% of 888.9 ps | | 444 ps, sdc check passes |
| Credit input delay | 45% of 888.9 ps | | 400 ps, sdc check passes |
| core_clk insertion | 595 ps at partition flops, 380 ps to the pin, 215 ps inside | 192.1 ps inside at SS (191.1) | 278.5 ps to the pin, 449.5 ps in all at SS (259.0, 436.3; doc/skew_schedule.rst) |
| rx_clk insertion | 350 ps, 100 ps to the pin, 250 ps inside | 184.0 ps inside at SS (179.0) | 64.7 to 65.2 ps to the pin, 239.0 ps in all at SS (63.9, 235.9) |
| Skew outside scheduled groups | 80 ps in a partition, 100 ps through the hierarchy | 12.6 ps at SS, 12.3 ps at FF (13.0, 14.0) | 43.0 ps at SS, 32.8 ps at FF through the hierarchy (42.2, 36.5) |
| Scheduled offsets | within 20 ps of target at SS and FF, 150 ps at most | FIFO macros -75.2 ps at SS (target -80), -38.4 ps at FF (target -45); 1.0 -74.5, -44.8 | 21 macros -82.0 ps at SS, -41.6 ps at FF; 1.0 -61.4, -33.3 |
| Hold buffers | 8% of cell area in a partition, 10% at the top | 5.13% (5.13%) | 6.23% (5.88%; doc/hold_buffers.rst) |
| SLVT share | 25% of cells | 0.03% (0%) | 11.59% (12.22%) |
| Partition outline | 2:1, 53% starting utilization, 8,539 um2 | 65.34 x 130.68 um, 8,538.6 um2, 53.3% planned, 63.9% final | |
| Top outline | 102,681 um2 | | 362.88 x 282.96 um, 102,681 um2 |
| Top channels | 12 um | | 5.40 to 7.56 um (make check-floorplan-top) |
| Static IR drop | 3% per rail: 0.5% partition, 2.5% top | VDD 0.306%, VSS 0.336%, sign-off (0.403%, 0.442%) | VDD 1.39%, VSS 1.50%, sign-off (1.49%, 2.17%) |
| Power, goal of 1.1 | 40.0 mW partition, 405.0 mW top | 33.92 mW on the workload run at TT, sign-off (42.48) | 345.28 mW on the workload run at TT, sign-off (436.40): 54.6 mW of the top's cells and SRAM views, 155 mW of the limits' fixed SRAM powers, 4 x 33.9 mW of the partitions |
| Cell area, goal of 1.1 | 4,250 um2 partition, 9,500 um2 top | 4,192.9 um2, sign-off (4,249.9) | 9,336.8 um2, sign-off (10,328.5) |
| Throughput | 540 Gb/s | 552.7 Gb/s, workload run (bench) | same run |
| Cells | about 116,000 placed in all | 22,612 placed (23,144) | 60,012 placed at the top, 150,460 in all (61,634, 154,210) |
| Macros | 37 | 4 fakeregfile_64x64 | 16 + 4 + 1 |
| Coverage | 90% lines and branches | 99.7% and 99.3% (99.7%, 99.4%) | 99.6% and 99.2% (99.6%, 99.2%) |
| Mutants | 85%, control 70% | 93.3%, 85.0% (90.0%, 85.0%) | 86.7% (26 of 30), 85.0% (17 of 20), sign-off, with the extra bench; at a release, by the locked bench alone, 83.3%, **missed** (release_02; Pending) (1.0: 86.7%, 85.0% in both) |
| Route | no faults | 0 | 0 router markers, lvs passes, sign-off |
| DRC | no class beyond a stock block's | 0, sign-off (36 of 98 windows) | 0, sign-off (258 rules on 215 of 1,073 windows) |
| Sign-off verdict | SIGNOFF PASS | PASS in `make signoff` on a fresh clone of e8c3ab0 (clean_signoff_04) and with `--release` (release_02); 1.0: PASS in both on 1a5f860 | PASS in `make signoff` on a fresh clone of e8c3ab0 (clean_signoff_04); `--release`: **FAIL**, mutants only (release_02); 1.0: PASS in both on 1a5f860 |

## Closed and open

The figures below come from commit e8c3ab0 (runs clean_signoff_04 and
release_02) unless another run is named.

Closed:
- Release 1.1, commit e8c3ab0 (doc/release_1.1.rst): `make signoff` from a
  fresh clone gives SIGNOFF PASS at both levels with the goals of release
  1.1 met and the own checks passing (clean_signoff_04); `signoff run
  --release` passes at the partition; `make handoff` built the hand-off
  set and its checks passed (release_02; integration notes, section 12).
- Release 1.0, commit 1a5f860 (doc/release_1.0.rst): `make signoff` and
  `--release` pass at both levels (clean_signoff_03, release_01).
- The power and area goals of release 1.1: the partition at 33.92 mW and
  4,192.9 um2 (goals 40.0 mW and 4,250 um2), the top at 345.28 mW and
  9,336.8 um2 (405.0 mW and 9,500 um2), by clock gates on every SRAM
  clock pin and on wide data registers, and by the sizing after the top's
  tree at a low area price (runs power_01, port_route_05, top_route_16,
  power_02; specification, sections 5.5, 10.1 and 10.4).
- The review of that change (design review, section 3, P1 to P8), and the
  lockstep comparison against release 1.0 (`make gating-compare`), which
  finds every port and SRAM access equal (project checks, section 7).
- The findings of the review of release 1.0: the top's power sources are
  each listed once under their bump and checked on the grid's DEF
  (integration notes, section 8.1); the top macro group is tuned in steps
  finer than its tolerance, and stands at -82.0 ps at SS; no pin is over
  its slew limit in either extraction (the routed limit repair,
  top_route_16); runs/signoff.csv comes from one whole run of each level.
- Specification, interface, design review, integration notes, skew
  schedule and hold-buffer tables in `doc/`, and two Murphi models of the
  egress protocol and grant pipeline (`make model`), which pass and catch
  their faulty variants.
- A self-checking testbench with a reference model, locked, whose runs
  pass in Verilator and in the four-state simulator.
- Flat timing across the hierarchy in both modes at SS and FF, the skew
  schedule, the hold-buffer shares, the four-state reset check, the scan
  shift checks of both levels and the floorplan checks, on the release's
  layouts.
- Equivalence of both levels' synthesized netlists against the RTL (`make
  equiv-port`, `make equiv-top`), on the present RTL.
- `make ci` on a fresh clone with an empty HOME: 8 steps passed in about
  18 minutes (commit b9fd816).

Pending (open at a release):

| Item | Reason |
|---|---|
| igb_top:mutants:all | tool: at `--release` the top's draw by the locked testbench alone is caught at 83.3% (25 of 30, bar 85%; run release_02). The one survivor beyond the bar's allowance, mutant 13, ties the test pin of the write gate of rx FIFO macro 3 in partition 1 high; the gate's enable is its macro's own write enable, so the mutant changes power alone. `make survivor-proof` proves that it changes no output of the rx FIFO under any inputs, and stands in for the sign-off's replacement of such a mutant by proof, which gave no answer within its CPU limit of 20 s on the whole top; the sign-off's analysis of the kinds that it sets aside gave a counter-example at once, and patience does not reach either limit (run mutants_01; project checks, section 8). The extra bench (tests/gate_checks) catches it in every run but a release (86.7%). |

The row stands here and not in `signoff/pending`: the ordinary runs pass
the item with the extra bench, and the sign-off fails a pending row under
which nothing fails (seen on a scratch row), so a row there would fail
`make signoff` and `make ci`.

Open:
- Thin margins, all met: hold +4.8 ps at FF at the top and +9.7 ps in
  the partition; the partition's setup +13.0 ps at SS, 10.5 ps less than
  in release 1.0; the top's worst slew 315.6 ps against 320; the
  partition's core_clk macro branch at -69.2 ps at SS on its fastest
  flavours, 10.8 ps inside its tolerance.
- The top's routing-stage global route overflows 13 edges in the centre
  column, against 1 in release 1.0; the detailed route closed with no
  marker. The long scan hops that the chain order by gate group makes
  were bounded in the ECO, not shortened at the stitch (top_route_16).
- A level's GDS stream is not byte for byte the same when made again, and
  the top's sign-off counts a partition only with a run on the same GDS:
  a partition's GDS must not be made again after its sign-off.
- The cell total: about 150,500 placed cells (60,012 at the top, 22,612 in
  each partition) against about 116,000 (specification, section 10.1).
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
| `tests/` | the four-state reset check, the scan shift check, the lockstep comparison of the clock gates against release 1.0, the clock gate checks of the extra bench and the survivor proof |
| `model/` | Murphi models of the egress protocol and the grant pipeline |
| `constraints/` | SDC per level and mode (func, shift) |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing, ECO and views, one Tcl script per stage |
| `scripts/` | the project's own layout checks (floorplan and scan targets, clock targets) and the power breakdown |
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
gate mutant (`make survivor-proof`), and ends with a line of passed and
failed steps. `.ci/run`
installs what it needs and calls it. `make help` lists the other targets:
`make sim` runs the testbench, `make model` the Murphi models (outside CI),
`make final-port` and `make signoff-port` build and judge the partition,
`make signoff` rebuilds and judges every level and runs the project's own
checks (about 123 minutes from a clean checkout in run clean_signoff_04,
most of it the top's sign-off), `make handoff` gathers each level's GDS,
LEF, Liberty views, netlist, SPEF and SDCs into `build/handoff` after
checking the partition's views, and checks the SDCs that it wrote, and `make
doc-images` draws the README's pictures from the final DEFs.

The project needs the ASAP7 kit and its platform under `$FLOW_HOME`, the
`signoff` command, which is the project's sign-off (only SIGNOFF PASS is
signed off), OpenROAD and KLayout for the GDS merge and the abstract
check, Python 3 with NumPy for the pictures, rumur for `make model`, and
the tools
named in `tools/README.rst`, which also says which tool runs each step.
