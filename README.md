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

The picture shows the routed top (run top_route_09): partitions P0 and P1
on the west edge, P2 and P3 mirrored on the east edge, the payload banks in
two rows of facing pairs under the M8 and M9 supply mesh, the header store
and descriptor queue above them, and the egress band under the north edge.

**Status.** The RTL of both levels is frozen (see the specification,
section 1). The port partition is signed off: the whole sign-off run on its
routed layout gives SIGNOFF PASS (runs port_signoff_01 and
clean_signoff_01). The top is routed, streamed and judged by the whole
sign-off run, and is not signed off (run top_signoff_01): setup, slew and
the router's last markers stay open, and each open check stands in
`signoff/pending` with its figure. `make signoff` has rebuilt and judged
both levels from a clean checkout of commit ab91690 (run
clean_signoff_01). The top's flow has changed since, and `make signoff`
has not been run whole on the present commit; its stages and both
levels' sign-off were run one by one.

## Targets and results

The figures come from commit fe2ea7a (flow of run top_route_09) and the
runs named beside them, in `runs/`. "Sign-off" marks a figure read by the
sign-off command; the others come from the flow's own extraction or the
project's own checks. The SRAMs have typical-only timing views, so every
timing figure rests on them and is an estimate in that respect.

| Target | Limit | igb_port | igb_top |
|---|---|---|---|
| Clock | 1.125 GHz, 888.9 ps | setup +25.8 ps at SS, sign-off (port_signoff_01) | setup -188.5 ps at SS on 189 endpoints, sign-off (top_signoff_01); TT and FF met |
| Hold, SS, TT and FF | 0 | +10.4 ps at FF, sign-off | met at every corner and mode, sign-off (top_signoff_01) |
| Uncertainty | setup 27 ps, hold 8 ps | in the SDC, sdc check passes | in the SDC, sdc check passes |
| MAC input delay | 45% of 1.28 ns | 600 ps at the partition pin | 576 ps, sdc check passes |
| Fabric output delay | 50% of 888.9 ps | | 444 ps, sdc check passes |
| Credit input delay | 45% of 888.9 ps | | 400 ps, sdc check passes |
| core_clk insertion | 595 ps at partition flops, 380 ps to the pin, 215 ps inside | 193.2 ps inside | 270.9 ps to the pin, 445.2 ps in all at SS (doc/skew_schedule.rst, top_route_09) |
| rx_clk insertion | 350 ps, 100 ps to the pin, 250 ps inside | 181.1 ps inside | 64.0 ps to the pin, 238.0 ps in all |
| Skew outside scheduled groups | 80 ps in a partition, 100 ps through the hierarchy | 12.4 ps | 73.2 ps at SS, 59.4 ps at FF through the hierarchy |
| Scheduled offsets | within 20 ps of target at SS and FF, 150 ps at most | FIFO macros -73.5 ps at SS (target -80), -43.7 ps at FF (target -45) | 21 macros -46.8 ps at SS, -22.8 ps at FF, missed (top_route_09); met in top_route_05, 06 and 08 |
| Hold buffers | 8% of cell area in a partition, 10% at the top | 6.0% (port_route_02) | 5.45% (top_route_09) |
| SLVT share | 25% of cells | 0% | 7.17% |
| Partition outline | 2:1, 53% starting utilization | 65.34 x 130.68 um die, 52.9% planned, 64.8% final | |
| Top channels | 12 um | | 5.40 to 7.56 um (make check-floorplan-top) |
| Static IR drop | 3% per rail: 0.5% partition, 2.5% top | 0.443%, sign-off | VDD 1.68%, VSS 2.46%, sign-off (top_signoff_01) |
| Throughput | 540 Gb/s | 552.7 Gb/s, workload run (bench) | same run |
| Cells | about 116,000 placed in all | 23,562 placed | 58,900 routed (top_route_09), about 153,100 in all |
| Macros | 37 | 4 fakeregfile_64x64 | 16 + 4 + 1 |
| Coverage | 90% lines and branches | 99.7% and 99.4% | 99.6% and 99.2% |
| Mutants | 85%, control 70% | 90.0%, 85.0% | 86.7% (26 of 30), 85.0% (17 of 20), sign-off |
| Route | no faults | 0 | 39 shorts, 39 router markers after the ECO (top_route_09) |
| Sign-off verdict | SIGNOFF PASS | PASS | FAIL: 24 passed (exceptions on a run of its own); open: slack, electrical, routing, drc, lvs (top_signoff_01) |

## Closed and open

Closed:
- Specification, interface, design review (R1 to R13, S1 to S5) and
  integration notes in `doc/`, and two Murphi models of the egress protocol
  and grant pipeline (`make model`), which pass and catch their faulty
  variants.
- The whole RTL of both levels, frozen, and a self-checking testbench with
  a reference model whose twelve runs pass in Verilator and in the
  four-state simulator.
- The port partition from synthesis to GDS and views, signed off by the
  whole sign-off run, also from a clean checkout, with the four-state
  reset check (`make reset-x`) and the scan shift check (`make
  scan-shift-port`) passing on its netlists.
- The top from synthesis to GDS, judged whole by the sign-off, which
  passes 24 of its checks, hold, clocks, crossings, equivalence, gate-level simulation, power and IR among them.
- The top's scan chains pass the scan shift check on its final netlist
  (88 chains), and its hold-buffer share, skew through the hierarchy,
  insertion delays and channels meet their targets.

Open:
- Setup of the top: -188.5 ps at SS on 189 endpoints by the sign-off
  (bank writes from the payload's source registers, bank reads into the
  egress band, the ingress skid clock gates' enables). The repair of the
  routed layout does not act this far from the target (run top_route_07),
  so the paths need placement, tree or logic changes.
- Slew over 320 ps at 175 pins at SS, worst at the ingress clock gates' SE
  pins on the scan_en tree, and one pin over capacitance.
- The router's last 39 markers (shorts over the banks near x = 166 um),
  which the sign-off's routing and lvs checks count, and the drc faults
  listed in `signoff/pending` (M6 width near the header store, V6 spacing
  in the grid's via arrays, M4 width inside partition P1's outline).
- The top macro group's offset: -46.8 ps at SS and -22.8 ps at FF on run
  top_route_09 against -80 and -45. The same tree script met it in runs
  top_route_05, 06 and 08; the routed branch comes 4 to 35 ps after its
  placement estimate from run to run.
- Flat timing across the hierarchy (`make flat-timing`, run top_route_09):
  func setup -189.4 ps at SS; shift hold -46.3 ps at SS and -55.1 ps at FF
  on the partitions' synchronizer first stages, because the routed core
  tree's latency differs from its estimate by up to 100 ps, so the rx scan
  clock chains cannot be set level with it at the tree stage.
- Equivalence of the top's synthesized netlist (`make equiv-top`) ends
  without an answer.
- RX_DROPS counts frames that arrive while a partition's core side is held
  in reset by a stopped core clock, which the interface document does not
  allow; the testbench leaves that count unchecked (tb/README.rst). It
  needs a decision on the RTL or the interface, which the freeze allows
  with this reason.
- The cell total, about 153,100 placed cells against about 116,000,
  because the top holds about twice its planned cells. PAYLOAD_BANKS stays
  at 16: 12 banks come nearest the cell total but miss the throughput goal,
  and 14 meet it by 3.3 Gb/s only (run synth_01).
- The sign-off's power estimate of the top rose from 258.7 mW (run
  top_route_06) to 429.5 mW (run top_route_09), not traced.
- The top's views in `make handoff` come from a layout that is not closed.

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
and `make signoff` rebuilds and judges every level and then runs the
project's own checks (113.5 minutes from a clean checkout, run
clean_signoff_01). `make handoff` gathers each level's GDS, LEF, Liberty
views, netlist, SPEF and SDCs into `build/handoff`.

The project needs the ASAP7 kit and its platform under `$FLOW_HOME`, the
`signoff` command, which is the project's sign-off (only SIGNOFF PASS is
signed off), OpenROAD and KLayout for pictures and the GDS merge,
ImageMagick for `make doc-images`, rumur for `make model`, and the tools
named in `tools/README.rst`, which also says which tool runs each step.
