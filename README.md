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

The picture shows the routed top of run top_route_15, drawn from its DEF
by `make doc-images` (scripts/layout_picture.py) without wires or the
supply mesh: the top's own standard cells in green, brighter where denser;
the four partitions in orange outlines with their own cells in amber and
their rx FIFO macros in blue, P0 and P1 on the west edge and P2 and P3
mirrored on the east edge; the sixteen payload banks in two rows of facing
pairs, and above them the header store and the descriptor queue, in blue.

**Status.** Release 1.0 is commit 1a5f860 (doc/release_1.0.rst). The RTL
of both levels is frozen (see the specification, section 1). `make
signoff` on a fresh clone of that commit rebuilt both levels, whose DEF
files equal those of runs port_route_04 and top_route_15 byte for byte,
and gave SIGNOFF PASS at both levels with all nine of the project's own
checks passing (run clean_signoff_03). `signoff run --release` on the same
checkout gave SIGNOFF PASS at both levels too (run release_01), and `make handoff` there
built and checked the hand-off set.

## Targets and results

The figures come from the layouts of runs port_route_04 and top_route_15,
built by the flow of commit 22c18e2, which is unchanged up to the release
commit 1a5f860, and rebuilt byte for byte by `make signoff` on a fresh
clone of that commit (run clean_signoff_03), whose sign-off figures equal
those of the runs named beside them, in `runs/`. "Sign-off" marks
a figure read by the sign-off command; the others come from the flow's own
extraction or the project's own checks (`make flat-timing`, `make
skew-schedule`, `make hold-buffers`, `make check-floorplan-top`). The SRAMs
have typical-only timing views, so every timing figure through them rests
on those views and is an estimate in that respect.

| Target | Limit | igb_port | igb_top |
|---|---|---|---|
| Clock | 1.125 GHz, 888.9 ps | setup +23.5 ps at SS, sign-off (port_signoff_02) | setup +26.7 ps at SS, sign-off (top_signoff_02, clean_signoff_03); +198.2 ps at TT and +254.6 ps at FF, both at the fabric outputs (register paths +243.0 ps and +306.8 ps) |
| Hold, SS, TT and FF | 0 | +4.7 ps at FF (func), +7.3 ps (shift), sign-off | +4.4 ps at FF in both modes, sign-off |
| Flat timing through the hierarchy | setup and hold met, both modes | | func setup +18.4 ps at SS, hold +5.1 ps at FF; shift hold +18.0 ps at SS, +5.1 ps at FF (`make flat-timing`, top_route_15) |
| Slew and load | Liberty and SDC limits | worst slew 200.7 ps against 320, sign-off | worst slew 301 ps against 320, every load within limit, both modes, sign-off |
| Uncertainty | setup 27 ps, hold 8 ps | in the SDC, sdc check passes | in the SDC, sdc check passes |
| MAC input delay | 45% of 1.28 ns | 600 ps at the partition pin | 576 ps, sdc check passes |
| Fabric output delay | 50% of 888.9 ps | | 444 ps, sdc check passes |
| Credit input delay | 45% of 888.9 ps | | 400 ps, sdc check passes |
| core_clk insertion | 595 ps at partition flops, 380 ps to the pin, 215 ps inside | 191.1 ps inside at SS | 259.0 ps to the pin, 436.3 ps in all at SS (doc/skew_schedule.rst) |
| rx_clk insertion | 350 ps, 100 ps to the pin, 250 ps inside | 179.0 ps inside at SS | 63.3 to 63.9 ps to the pin, 235.9 ps in all at SS |
| Skew outside scheduled groups | 80 ps in a partition, 100 ps through the hierarchy | 13.0 ps at SS, 14.0 ps at FF | 42.2 ps at SS, 36.5 ps at FF through the hierarchy |
| Scheduled offsets | within 20 ps of target at SS and FF, 150 ps at most | FIFO macros -74.5 ps at SS (target -80), -44.8 ps at FF (target -45) | 21 macros -61.4 ps at SS (target -80), -33.3 ps at FF (target -45) |
| Hold buffers | 8% of cell area in a partition, 10% at the top | 5.13% | 5.88% (doc/hold_buffers.rst) |
| SLVT share | 25% of cells | 0% | 12.22% |
| Partition outline | 2:1, 53% starting utilization, 8,539 um2 | 65.34 x 130.68 um, 8,538.6 um2, 53.3% planned, 64.6% final | |
| Top outline | 102,681 um2 | | 362.88 x 282.96 um, 102,681 um2 |
| Top channels | 12 um | | 5.40 to 7.56 um (make check-floorplan-top) |
| Static IR drop | 3% per rail: 0.5% partition, 2.5% top | VDD 0.403%, VSS 0.442%, sign-off | VDD 1.49%, VSS 2.17%, sign-off |
| Power | estimate | 42.48 mW, workload run at TT, sign-off | 436.4 mW on the workload run at TT, sign-off: 111.5 mW of the top's cells and SRAM views, 155 mW of the limits' fixed SRAM powers, 4 x 42.5 mW of the partitions |
| Throughput | 540 Gb/s | 552.7 Gb/s, workload run (bench) | same run |
| Cells | about 116,000 placed in all | 23,144 placed | 61,634 placed at the top, 154,210 in all (four partitions) |
| Macros | 37 | 4 fakeregfile_64x64 | 16 + 4 + 1 |
| Coverage | 90% lines and branches | 99.7% and 99.4% | 99.6% and 99.2% |
| Mutants | 85%, control 70% | 90.0%, 85.0% | 86.7% (26 of 30), 85.0% (17 of 20), sign-off |
| Route | no faults | 0 | 0 router markers, lvs passes, sign-off |
| DRC | no class beyond a stock block's | 0, sign-off (36 of 98 windows; 0 in two more draws, drc_review_01) | 0, sign-off (258 rules on 215 of 1,073 windows; 0 in three more draws of 215, drc_review_01) |
| Sign-off verdict | SIGNOFF PASS | PASS in `make signoff` on a fresh clone of 1a5f860 (clean_signoff_03) and with `--release` (release_01) | PASS in `make signoff` on a fresh clone of 1a5f860 (clean_signoff_03) and with `--release` (release_01) |

## Closed and open

Closed:
- Release 1.0, commit 1a5f860 (doc/release_1.0.rst): `make signoff` from a
  fresh clone gives SIGNOFF PASS at both levels with the own checks
  passing (clean_signoff_03), `signoff run --release` passes at both levels
  (release_01), and `make handoff` built and checked the hand-off set.
- Specification, interface, design review (R1 to R13, S1 to S5),
  integration notes, skew schedule and hold-buffer tables in `doc/`, and
  two Murphi models of the egress protocol and grant pipeline (`make
  model`), which pass and catch their faulty variants.
- The whole RTL of both levels, frozen, and a self-checking testbench with
  a reference model whose runs pass in Verilator and in the four-state
  simulator, at several rx clock periods and phases.
- Both levels from synthesis to GDS and views, signed off by `make
  signoff` on a fresh clone of the release commit (clean_signoff_03), and
  by `signoff run --release` at each level (release_01).
- Flat timing across the hierarchy in both modes at SS and FF, the skew
  schedule (every group within 20 ps of its target at both corners), the
  hold-buffer shares, the four-state reset check, the scan shift checks of
  both levels, and the floorplan checks.
- Equivalence of both levels' synthesized netlists against the RTL (`make
  equiv-port`, `make equiv-top`).
- The hand-off set (`make handoff`) with its checks: the partition's
  Liberty model against flat timing within 2.1 ps at every corner (margin
  12 ps), its abstract against its GDS, and each level's stand-alone SDC
  against its source (`make check-sdc`: the same slack at every endpoint
  of both levels, modes and corners).

Open:
- The cell total: about 154,200 placed cells (61,634 at the top, 23,144 in
  each partition) against about 116,000, because the top holds about twice
  its planned cells (specification, section 10.1). PAYLOAD_BANKS stays at
  16: 12 banks come nearest the cell total but miss the throughput goal,
  and 14 meet it by 3.3 Gb/s only (run synth_01).
- Thin margins, all met: hold +4.4 ps at FF at the top and +4.7 ps in the
  partition, and the top macro group 18.6 ps from its -80 ps target at SS
  against the 20 ps tolerance.
- The flow's own extraction reads 339 ps of slew at one inverter input
  (_051616_/A, on a 100 um net to the grant logic) against 320; the
  sign-off's reads 301 ps, which passes.
- The SRAMs have typical-only timing views, so every path through them is
  an estimate (doc/integration.rst, section 11).
- The sign-off's drc judges a sample of windows (215 of the top's 1,073).
  Three more draws at the top and two at the partition found no judged
  marker either; at most 860 of the top's windows were seen, and the
  draws' overlap was not counted (drc_review_01).
- The sign-off's constraint audit at the top takes over an hour on one
  thread, past the default time-out: the top runs with patience 5.
- The stand-alone SDC files equal their source in a session with all
  three corners loaded, as they were written; read at one corner alone,
  the source picks other reference registers, which was compared on an
  earlier partition layout only (doc/integration.rst, section 13).
- The sign-off's power estimate, 436.4 mW, holds each SRAM twice over: its
  Liberty power (71.4 mW in all) and the fixed power that the requirements
  assume for it (155 mW), which the sign-off command adds to each macro
  instance by its stated rule. The estimate and the IR drop computed at it
  are therefore high by up to the SRAMs' Liberty power; no limit bounds the
  power itself (run top_signoff_02).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `port/` the partition, `top/` the top |
| `tb/` | testbench, reference model, behavioural macro models |
| `tests/` | the four-state reset check, the scan shift check and the lockstep comparison of the clock gates against release 1.0 |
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
checks, and the lockstep comparison of the RTL against release 1.0 (`make
gating-compare`), and ends with a line of passed and failed steps. `.ci/run`
installs what it needs and calls it. `make help` lists the other targets:
`make sim` runs the testbench, `make model` the Murphi models (outside CI),
`make final-port` and `make signoff-port` build and judge the partition,
`make signoff` rebuilds and judges every level and runs the project's own
checks (about 101 minutes from a clean checkout in run clean_signoff_03,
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
