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

![Placed top level](doc/images/igb_top_placed.png)

The picture shows the placed top (run top_place_04): partitions P0 and P1
on the west edge, P2 and P3 mirrored on the east edge, the payload banks in
two rows of facing pairs, the header store and descriptor queue above them,
and the egress band under the north edge.

**Status.** The port partition is signed off: the whole sign-off run on its
routed layout gives SIGNOFF PASS (run port_signoff_01). The top is not
signed off. It is routed as a first pass, with 685 router markers, a
setup miss and a hold-buffer share over its budget, and each of its open
checks stands in `signoff/pending` with its figure.

## Targets and results

The figures come from the commit that adds run top_route_03 and the runs named beside them, in
`runs/`. The SRAMs have typical-only timing views, so every timing figure
rests on them and is an estimate in that respect. Top figures are from a
layout that is not closed.

| Target | Limit | igb_port | igb_top |
|---|---|---|---|
| Clock | 1.125 GHz, 888.9 ps | setup +25.8 ps at SS (port_signoff_01) | setup -109.0 ps at SS by the flow's extraction (top_route_03); -258.4 ps by the sign-off on top_route_01 |
| Hold, SS and FF | 0 | +10.4 ps at FF (port_signoff_01) | +9.9 ps at FF by the flow's extraction (top_route_03); -62.7 ps by the sign-off before hold repair (top_route_01) |
| Uncertainty | setup 27 ps, hold 8 ps | in the SDC, sdc check passes | in the SDC, early sdc check passes |
| MAC input delay | 45% of 1.28 ns | 600 ps at the partition pin | 576 ps, early sdc check passes |
| Fabric output delay | 50% of 888.9 ps | | 444 ps, early sdc check passes |
| Credit input delay | 45% of 888.9 ps | | 400 ps, early sdc check passes |
| core_clk insertion at partition flops | 595 ps (215 inside) | 181 to 193 ps inside (port_route_02) | 423 ps at most at partition flops (doc/skew_schedule.rst) |
| rx_clk insertion | 350 ps (250 inside) | 174 to 181 ps inside | 238 ps at most at partition flops (doc/skew_schedule.rst) |
| Skew outside scheduled groups | 80 ps in a partition, 100 ps through the hierarchy | 17.1 ps (port_signoff_01) | 112.0 ps through the hierarchy at SS (doc/skew_schedule.rst), missed |
| Scheduled offsets | 150 ps, within 20 ps of target at SS and FF | FIFO macros -73.5 ps at SS (target -80), -43.7 ps at FF (target -45) | 21 macros -59.7 ps at SS (missed), -33.1 ps at FF on top_route_02 (doc/skew_schedule.rst); +27.9 ps at SS on top_route_03, missed |
| Hold buffers | 8% of cell area in a partition, 10% at the top | 6.0% (port_route_02) | 11.33% (top_route_03), over |
| SLVT share | 25% of cells | 0% | 7.19% |
| Partition outline | 2:1, 53% starting utilization | 65.34 x 130.68 um die, 52.9% planned, 64.8% final | |
| Top channels | 12 um | | 5.4 to 8.6 um (top_place_04, top_cts_01) |
| Static IR drop | 3% per rail: 0.5% partition, 2.5% top | 0.443% (port_signoff_01) | not run by the sign-off; own estimate VDD 2.0%, VSS 3.1% (top_place_02) |
| Throughput | 540 Gb/s | 552.7 Gb/s, workload run (bench) | same run |
| Cells | about 116,000 placed in all | 23,562 placed | 63,958 routed (top_route_03); 158,000 in all |
| Macros | 37 | 4 fakeregfile_64x64 | 16 + 4 + 1 |
| Coverage | 90% lines and branches | 99.7% and 99.4% | 99.6% and 99.2% |
| Mutants | 85%, control 70% | 90.0%, 85.0% | 83.3%, 85.0% (open) |
| Sign-off verdict | SIGNOFF PASS | PASS | not run whole; slack, electrical and clocks open |

## Closed and open

Closed:
- Specification, interface, design review (R1 to R13, S1 to S5) and
  integration notes in `doc/`, and two Murphi models of the egress protocol
  and grant pipeline (`make model`), which pass and catch their faulty
  variants.
- The whole RTL of both levels, and a self-checking testbench with a
  reference model whose twelve runs pass in Verilator and in the four-state
  simulator.
- The port partition from synthesis to GDS and views, signed off by the
  whole sign-off run, with the four-state reset check (`make reset-x`) and
  the scan shift check (`make scan-shift-port`) passing on its netlists.
- The top's placement with no global-route overflow, and its scan chains,
  which pass the scan shift check on the routed netlist.

Open:
- The top's layout (run top_route_03): 685 router markers over the
  crowded centre (about 285 at the descriptor-queue macro's pin edge,
  where its M4 rails start 24 nm from its pins), setup -109.0 ps at SS by
  the flow's extraction, hold repaired only by buffers at 11.33% of cell
  area against 10%, the macros' clock branch landing 27.9 ps late against
  80 ps early, slew on 187 pins, and no whole sign-off run. The skew
  schedule document was generated on run top_route_02.
- Mutants at the top: 25 of 30 caught against 26. The survivors are listed
  in `signoff/pending`; four of them change nothing that the ports can see.
- Equivalence of the top's synthesized netlist (`make equiv-top`) ends
  without an answer.
- Flat timing across the hierarchy (`make flat-timing`) runs on the top's
  unclosed layout and fails: func setup -192.1 ps at SS, and shift hold
  -139.4 ps on 32 core-to-rx synchronizer first stages behind buffers that
  repair put on scan_clk. The skew schedule (`make skew-schedule`) misses
  the top's macro offset and the skew through the hierarchy.
- The cell total, about 158,000 placed cells against about 116,000, because
  the top holds about twice its planned cells. PAYLOAD_BANKS stays at 16:
  12 banks come nearest the cell total but miss the throughput goal, and
  14 meet it by 3.3 Gb/s only (run synth_01).
- `make signoff`, which rebuilds every level from a clean checkout before
  the sign-off, has not been run whole.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `port/` the partition, `top/` the top |
| `tb/` | testbench, reference model, behavioural macro models |
| `tests/` | the four-state reset check and the scan shift check |
| `model/` | Murphi models of the egress protocol and the grant pipeline |
| `constraints/` | SDC per level and mode (func, shift) |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing, ECO and views, one Tcl script per stage |
| `scripts/` | the project's own layout checks (floorplan and scan targets, clock targets) |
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
constraint and tap checks of both levels, and the floorplan and scan
target checks, and ends with a line of passed and failed steps. `.ci/run`
installs what it needs and calls it. `make help` lists the other targets:
`make sim` runs the testbench, `make model` the Murphi models (outside CI),
`make final-port` and `make signoff-port` build and judge the partition,
and `make signoff` every level.

The project needs the ASAP7 kit and its platform under `$FLOW_HOME`, the
`signoff` command, which is the project's sign-off (only SIGNOFF PASS is
signed off), OpenROAD and KLayout for pictures and the GDS merge,
ImageMagick for `make doc-images`, rumur for `make model`, and the tools
named in `tools/README.rst`, which also says which tool runs each step.
