# ============================================================================
# igb_top_relayout.toml
# Sign-off configuration of the top's new layout
# ============================================================================

include = "signoff/igb_top.limits.toml"
design  = "designs/igb_top_relayout.json"

# The constraint audit behind the clocks, sdc, constrained and exceptions
# checks traces every top port alone, on one thread, and took over an hour
# on release 1.1's layout (run top_signoff_02), past the time-out of
# patience 3.
patience = 5

# Build folder of the new layout, which -D build=FOLDER moves
[vars]
build = "build/relayout"

# The layout is drawn from the netlist of the patched RTL, which is the
# reference of the equivalence check.
[files]
synth = "$build/igb_top/synth/igb_top.v"
def   = "$build/igb_top/spare/igb_top.def"
gds   = "$build/igb_top/spare/igb_top.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# The spare stage starts from the new routed top and adds clusters of spare
# cells and their tie cells, moving and removing none of its cells but
# fill.
[frozen]
start  = "$build/igb_top/final/igb_top.def"
keep   = ["placement", "clock_tree", "pins", "pin_order", "outline", "logic"]
except = ["spare_*_flop*"]
reason = "each spare flop is a register that drives nothing, with D, SI and SE tied low, and is clocked now from a leaf of the tree so that a later fix that takes it leaves the tree as it is"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/igb_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/igb_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every input is driven by a BUFx4 and every output drives 4 fF, in both
# modes. The functional budgets are the locked ones.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan ports in the functional mode: a tenth of their chain clock's period,
# since their functional value is never captured.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_pct = [0, 10]

[[timing.port]]
name       = "scan_out*"
modes      = ["func"]
output_pct = [0, 10]

# Scan shift: the tester takes 30% of the 10 ns period on each side.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0, 3.0]
output_ns = [0, 3.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's fakeram models are wrong or empty, so the project's own stand in.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# The port partition is hardened and placed four times. Its views come from
# release 1.3's spare'd layout, one Liberty file a corner, and its GDS is
# the one that the partition's sign-off of this release judged.
[[macro]]
name   = "igb_port"
lef    = "build/spare/igb_port/views/igb_port.lef"
gds    = "build/spare/igb_port/final/igb_port.gds"
lib    = { slow = "build/spare/igb_port/views/igb_port_slow.lib", typical = "build/spare/igb_port/views/igb_port_typical.lib", fast = "build/spare/igb_port/views/igb_port_fast.lib" }
report = "build/signoff/igb_port_relayout/report.json"

# ----------------------------------------------------------------------------
# Extra bench
# ----------------------------------------------------------------------------

# Release 1.5's bench, with checks bound into every clock gate and SRAM:
# a gate passes an edge only when opened, and an SRAM clock pin rises only
# with its own enable high. A gate that lost its enable changes power alone,
# which no output of the locked bench shows.
[[extra_bench]]
top      = "igb_tb"
files    = ["$build/src/tb/igb_ref_model.sv", "$build/src/tb/igb_tb.sv", "tests/gate_checks/igb_clock_gate_check.sv"]
plusargs = ["+test=workload", "+test=reset_core", "+test=collide"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The partitions' own crossings are judged at their level, where each
# raw reset meets only igb_reset_sync.
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "rx_rst_n_*"]
to     = ["u_port*.core_rst_n", "u_port*.rx_rst_n"]
reason = "raw resets into the hardened partitions, which synchronize them in both of their clock domains"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
reason = "asynchronous core reset, released through the top's own igb_reset_sync"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"

# Each bump of the chip's array feeds the M9 straps of its net under its
# 16 um pad, at both ends and the middle of each strap piece there. The
# points are those that the power grid stage writes for the floorplan.
sources.VDD = [
  ["M9", 16.200, 12.000], ["M9", 16.200, 20.000], ["M9", 16.200, 28.000], ["M9", 26.200, 12.000],
  ["M9", 26.200, 20.000], ["M9", 26.200, 28.000], ["M9", 16.200, 52.000], ["M9", 16.200, 60.000],
  ["M9", 16.200, 68.000], ["M9", 26.200, 52.000], ["M9", 26.200, 60.000], ["M9", 26.200, 68.000],
  ["M9", 16.200, 92.000], ["M9", 16.200, 100.000], ["M9", 16.200, 108.000], ["M9", 26.200, 92.000],
  ["M9", 26.200, 100.000], ["M9", 26.200, 108.000], ["M9", 16.200, 132.000], ["M9", 16.200, 140.000],
  ["M9", 16.200, 148.000], ["M9", 26.200, 132.000], ["M9", 26.200, 140.000], ["M9", 26.200, 148.000],
  ["M9", 16.200, 172.000], ["M9", 16.200, 180.000], ["M9", 16.200, 188.000], ["M9", 26.200, 172.000],
  ["M9", 26.200, 180.000], ["M9", 26.200, 188.000], ["M9", 16.200, 212.000], ["M9", 16.200, 220.000],
  ["M9", 16.200, 228.000], ["M9", 26.200, 212.000], ["M9", 26.200, 220.000], ["M9", 26.200, 228.000],
  ["M9", 16.200, 252.000], ["M9", 16.200, 260.000], ["M9", 16.200, 268.000], ["M9", 26.200, 252.000],
  ["M9", 26.200, 260.000], ["M9", 26.200, 268.000], ["M9", 56.200, 12.000], ["M9", 56.200, 20.000],
  ["M9", 56.200, 28.000], ["M9", 66.200, 12.000], ["M9", 66.200, 20.000], ["M9", 66.200, 28.000],
  ["M9", 56.200, 52.000], ["M9", 56.200, 60.000], ["M9", 56.200, 68.000], ["M9", 66.200, 52.000],
  ["M9", 66.200, 60.000], ["M9", 66.200, 68.000], ["M9", 56.200, 92.000], ["M9", 56.200, 100.000],
  ["M9", 56.200, 108.000], ["M9", 66.200, 92.000], ["M9", 66.200, 100.000], ["M9", 66.200, 108.000],
  ["M9", 56.200, 132.000], ["M9", 56.200, 140.000], ["M9", 56.200, 148.000], ["M9", 66.200, 132.000],
  ["M9", 66.200, 140.000], ["M9", 66.200, 148.000], ["M9", 56.200, 172.000], ["M9", 56.200, 180.000],
  ["M9", 56.200, 188.000], ["M9", 66.200, 172.000], ["M9", 66.200, 180.000], ["M9", 66.200, 188.000],
  ["M9", 56.200, 212.000], ["M9", 56.200, 220.000], ["M9", 56.200, 228.000], ["M9", 66.200, 212.000],
  ["M9", 66.200, 220.000], ["M9", 66.200, 228.000], ["M9", 56.200, 252.000], ["M9", 56.200, 260.000],
  ["M9", 56.200, 268.000], ["M9", 66.200, 252.000], ["M9", 66.200, 260.000], ["M9", 66.200, 268.000],
  ["M9", 96.200, 12.000], ["M9", 96.200, 20.000], ["M9", 96.200, 28.000], ["M9", 106.200, 12.000],
  ["M9", 106.200, 20.000], ["M9", 106.200, 28.000], ["M9", 96.200, 52.000], ["M9", 96.200, 60.000],
  ["M9", 96.200, 68.000], ["M9", 106.200, 52.000], ["M9", 106.200, 60.000], ["M9", 106.200, 68.000],
  ["M9", 96.200, 92.000], ["M9", 96.200, 100.000], ["M9", 96.200, 108.000], ["M9", 106.200, 92.000],
  ["M9", 106.200, 100.000], ["M9", 106.200, 108.000], ["M9", 96.200, 132.000], ["M9", 96.200, 140.000],
  ["M9", 96.200, 148.000], ["M9", 106.200, 132.000], ["M9", 106.200, 140.000], ["M9", 106.200, 148.000],
  ["M9", 96.200, 172.000], ["M9", 96.200, 180.000], ["M9", 96.200, 188.000], ["M9", 106.200, 172.000],
  ["M9", 106.200, 180.000], ["M9", 106.200, 188.000], ["M9", 96.200, 212.000], ["M9", 96.200, 220.000],
  ["M9", 96.200, 228.000], ["M9", 106.200, 212.000], ["M9", 106.200, 220.000], ["M9", 106.200, 228.000],
  ["M9", 96.200, 252.000], ["M9", 96.200, 260.000], ["M9", 96.200, 268.000], ["M9", 106.200, 252.000],
  ["M9", 106.200, 260.000], ["M9", 106.200, 268.000], ["M9", 136.200, 12.000], ["M9", 136.200, 20.000],
  ["M9", 136.200, 28.000], ["M9", 146.200, 12.000], ["M9", 146.200, 20.000], ["M9", 146.200, 28.000],
  ["M9", 136.200, 52.000], ["M9", 136.200, 60.000], ["M9", 136.200, 68.000], ["M9", 146.200, 52.000],
  ["M9", 146.200, 60.000], ["M9", 146.200, 68.000], ["M9", 136.200, 92.000], ["M9", 136.200, 100.000],
  ["M9", 136.200, 108.000], ["M9", 146.200, 92.000], ["M9", 146.200, 100.000], ["M9", 146.200, 108.000],
  ["M9", 136.200, 132.000], ["M9", 136.200, 140.000], ["M9", 136.200, 148.000], ["M9", 146.200, 132.000],
  ["M9", 146.200, 140.000], ["M9", 146.200, 148.000], ["M9", 136.200, 172.000], ["M9", 136.200, 180.000],
  ["M9", 136.200, 188.000], ["M9", 146.200, 172.000], ["M9", 146.200, 180.000], ["M9", 146.200, 188.000],
  ["M9", 136.200, 212.000], ["M9", 136.200, 220.000], ["M9", 136.200, 228.000], ["M9", 146.200, 212.000],
  ["M9", 146.200, 220.000], ["M9", 146.200, 228.000], ["M9", 136.200, 252.000], ["M9", 136.200, 260.000],
  ["M9", 136.200, 268.000], ["M9", 146.200, 252.000], ["M9", 146.200, 260.000], ["M9", 146.200, 268.000],
  ["M9", 176.200, 12.000], ["M9", 176.200, 20.000], ["M9", 176.200, 28.000], ["M9", 186.200, 12.000],
  ["M9", 186.200, 20.000], ["M9", 186.200, 28.000], ["M9", 176.200, 52.000], ["M9", 176.200, 60.000],
  ["M9", 176.200, 68.000], ["M9", 186.200, 52.000], ["M9", 186.200, 60.000], ["M9", 186.200, 68.000],
  ["M9", 176.200, 92.000], ["M9", 176.200, 100.000], ["M9", 176.200, 108.000], ["M9", 186.200, 92.000],
  ["M9", 186.200, 100.000], ["M9", 186.200, 108.000], ["M9", 176.200, 132.000], ["M9", 176.200, 140.000],
  ["M9", 176.200, 148.000], ["M9", 186.200, 132.000], ["M9", 186.200, 140.000], ["M9", 186.200, 148.000],
  ["M9", 176.200, 172.000], ["M9", 176.200, 180.000], ["M9", 176.200, 188.000], ["M9", 186.200, 172.000],
  ["M9", 186.200, 180.000], ["M9", 186.200, 188.000], ["M9", 176.200, 212.000], ["M9", 176.200, 220.000],
  ["M9", 176.200, 228.000], ["M9", 186.200, 212.000], ["M9", 186.200, 220.000], ["M9", 186.200, 228.000],
  ["M9", 176.200, 252.000], ["M9", 176.200, 260.000], ["M9", 176.200, 268.000], ["M9", 186.200, 252.000],
  ["M9", 186.200, 260.000], ["M9", 186.200, 268.000], ["M9", 216.200, 12.000], ["M9", 216.200, 20.000],
  ["M9", 216.200, 28.000], ["M9", 226.200, 12.000], ["M9", 226.200, 20.000], ["M9", 226.200, 28.000],
  ["M9", 216.200, 52.000], ["M9", 216.200, 60.000], ["M9", 216.200, 68.000], ["M9", 226.200, 52.000],
  ["M9", 226.200, 60.000], ["M9", 226.200, 68.000], ["M9", 216.200, 92.000], ["M9", 216.200, 100.000],
  ["M9", 216.200, 108.000], ["M9", 226.200, 92.000], ["M9", 226.200, 100.000], ["M9", 226.200, 108.000],
  ["M9", 216.200, 132.000], ["M9", 216.200, 140.000], ["M9", 216.200, 148.000], ["M9", 226.200, 132.000],
  ["M9", 226.200, 140.000], ["M9", 226.200, 148.000], ["M9", 216.200, 172.000], ["M9", 216.200, 180.000],
  ["M9", 216.200, 188.000], ["M9", 226.200, 172.000], ["M9", 226.200, 180.000], ["M9", 226.200, 188.000],
  ["M9", 216.200, 212.000], ["M9", 216.200, 220.000], ["M9", 216.200, 228.000], ["M9", 226.200, 212.000],
  ["M9", 226.200, 220.000], ["M9", 226.200, 228.000], ["M9", 216.200, 252.000], ["M9", 216.200, 260.000],
  ["M9", 216.200, 268.000], ["M9", 226.200, 252.000], ["M9", 226.200, 260.000], ["M9", 226.200, 268.000],
  ["M9", 256.200, 12.000], ["M9", 256.200, 20.000], ["M9", 256.200, 28.000], ["M9", 266.200, 12.000],
  ["M9", 266.200, 20.000], ["M9", 266.200, 28.000], ["M9", 256.200, 52.000], ["M9", 256.200, 60.000],
  ["M9", 256.200, 68.000], ["M9", 266.200, 52.000], ["M9", 266.200, 60.000], ["M9", 266.200, 68.000],
  ["M9", 256.200, 92.000], ["M9", 256.200, 100.000], ["M9", 256.200, 108.000], ["M9", 266.200, 92.000],
  ["M9", 266.200, 100.000], ["M9", 266.200, 108.000], ["M9", 256.200, 132.000], ["M9", 256.200, 140.000],
  ["M9", 256.200, 148.000], ["M9", 266.200, 132.000], ["M9", 266.200, 140.000], ["M9", 266.200, 148.000],
  ["M9", 256.200, 172.000], ["M9", 256.200, 180.000], ["M9", 256.200, 188.000], ["M9", 266.200, 172.000],
  ["M9", 266.200, 180.000], ["M9", 266.200, 188.000], ["M9", 256.200, 212.000], ["M9", 256.200, 220.000],
  ["M9", 256.200, 228.000], ["M9", 266.200, 212.000], ["M9", 266.200, 220.000], ["M9", 266.200, 228.000],
  ["M9", 256.200, 252.000], ["M9", 256.200, 260.000], ["M9", 256.200, 268.000], ["M9", 266.200, 252.000],
  ["M9", 266.200, 260.000], ["M9", 266.200, 268.000], ["M9", 296.200, 12.000], ["M9", 296.200, 20.000],
  ["M9", 296.200, 28.000], ["M9", 306.200, 12.000], ["M9", 306.200, 20.000], ["M9", 306.200, 28.000],
  ["M9", 296.200, 52.000], ["M9", 296.200, 60.000], ["M9", 296.200, 68.000], ["M9", 306.200, 52.000],
  ["M9", 306.200, 60.000], ["M9", 306.200, 68.000], ["M9", 296.200, 92.000], ["M9", 296.200, 100.000],
  ["M9", 296.200, 108.000], ["M9", 306.200, 92.000], ["M9", 306.200, 100.000], ["M9", 306.200, 108.000],
  ["M9", 296.200, 132.000], ["M9", 296.200, 140.000], ["M9", 296.200, 148.000], ["M9", 306.200, 132.000],
  ["M9", 306.200, 140.000], ["M9", 306.200, 148.000], ["M9", 296.200, 172.000], ["M9", 296.200, 180.000],
  ["M9", 296.200, 188.000], ["M9", 306.200, 172.000], ["M9", 306.200, 180.000], ["M9", 306.200, 188.000],
  ["M9", 296.200, 212.000], ["M9", 296.200, 220.000], ["M9", 296.200, 228.000], ["M9", 306.200, 212.000],
  ["M9", 306.200, 220.000], ["M9", 306.200, 228.000], ["M9", 296.200, 252.000], ["M9", 296.200, 260.000],
  ["M9", 296.200, 268.000], ["M9", 306.200, 252.000], ["M9", 306.200, 260.000], ["M9", 306.200, 268.000],
  ["M9", 336.200, 12.000], ["M9", 336.200, 20.000], ["M9", 336.200, 28.000], ["M9", 346.200, 12.000],
  ["M9", 346.200, 20.000], ["M9", 346.200, 28.000], ["M9", 336.200, 52.000], ["M9", 336.200, 60.000],
  ["M9", 336.200, 68.000], ["M9", 346.200, 52.000], ["M9", 346.200, 60.000], ["M9", 346.200, 68.000],
  ["M9", 336.200, 92.000], ["M9", 336.200, 100.000], ["M9", 336.200, 108.000], ["M9", 346.200, 92.000],
  ["M9", 346.200, 100.000], ["M9", 346.200, 108.000], ["M9", 336.200, 132.000], ["M9", 336.200, 140.000],
  ["M9", 336.200, 148.000], ["M9", 346.200, 132.000], ["M9", 346.200, 140.000], ["M9", 346.200, 148.000],
  ["M9", 336.200, 172.000], ["M9", 336.200, 180.000], ["M9", 336.200, 188.000], ["M9", 346.200, 172.000],
  ["M9", 346.200, 180.000], ["M9", 346.200, 188.000], ["M9", 336.200, 212.000], ["M9", 336.200, 220.000],
  ["M9", 336.200, 228.000], ["M9", 346.200, 212.000], ["M9", 346.200, 220.000], ["M9", 346.200, 228.000],
  ["M9", 336.200, 252.000], ["M9", 336.200, 260.000], ["M9", 336.200, 268.000], ["M9", 346.200, 252.000],
  ["M9", 346.200, 260.000], ["M9", 346.200, 268.000],
]
sources.VSS = [
  ["M9", 1.200, 0.000], ["M9", 1.200, 4.000], ["M9", 1.200, 8.000], ["M9", 1.200, 32.000],
  ["M9", 1.200, 40.000], ["M9", 1.200, 48.000], ["M9", 1.200, 72.000], ["M9", 1.200, 80.000],
  ["M9", 1.200, 88.000], ["M9", 1.200, 112.000], ["M9", 1.200, 120.000], ["M9", 1.200, 128.000],
  ["M9", 1.200, 152.000], ["M9", 1.200, 160.000], ["M9", 1.200, 168.000], ["M9", 1.200, 192.000],
  ["M9", 1.200, 200.000], ["M9", 1.200, 208.000], ["M9", 1.200, 232.000], ["M9", 1.200, 240.000],
  ["M9", 1.200, 248.000], ["M9", 1.200, 272.000], ["M9", 1.200, 277.480], ["M9", 1.200, 282.960],
  ["M9", 41.200, 0.000], ["M9", 41.200, 4.000], ["M9", 41.200, 8.000], ["M9", 41.200, 32.000],
  ["M9", 41.200, 40.000], ["M9", 41.200, 48.000], ["M9", 41.200, 72.000], ["M9", 41.200, 80.000],
  ["M9", 41.200, 88.000], ["M9", 41.200, 112.000], ["M9", 41.200, 120.000], ["M9", 41.200, 128.000],
  ["M9", 41.200, 152.000], ["M9", 41.200, 160.000], ["M9", 41.200, 168.000], ["M9", 41.200, 192.000],
  ["M9", 41.200, 200.000], ["M9", 41.200, 208.000], ["M9", 41.200, 232.000], ["M9", 41.200, 240.000],
  ["M9", 41.200, 248.000], ["M9", 41.200, 272.000], ["M9", 41.200, 277.480], ["M9", 41.200, 282.960],
  ["M9", 81.200, 0.000], ["M9", 81.200, 4.000], ["M9", 81.200, 8.000], ["M9", 81.200, 32.000],
  ["M9", 81.200, 40.000], ["M9", 81.200, 48.000], ["M9", 81.200, 72.000], ["M9", 81.200, 80.000],
  ["M9", 81.200, 88.000], ["M9", 81.200, 112.000], ["M9", 81.200, 120.000], ["M9", 81.200, 128.000],
  ["M9", 81.200, 152.000], ["M9", 81.200, 160.000], ["M9", 81.200, 168.000], ["M9", 81.200, 192.000],
  ["M9", 81.200, 200.000], ["M9", 81.200, 208.000], ["M9", 81.200, 232.000], ["M9", 81.200, 240.000],
  ["M9", 81.200, 248.000], ["M9", 81.200, 272.000], ["M9", 81.200, 277.480], ["M9", 81.200, 282.960],
  ["M9", 121.200, 0.000], ["M9", 121.200, 4.000], ["M9", 121.200, 8.000], ["M9", 121.200, 32.000],
  ["M9", 121.200, 40.000], ["M9", 121.200, 48.000], ["M9", 121.200, 72.000], ["M9", 121.200, 80.000],
  ["M9", 121.200, 88.000], ["M9", 121.200, 112.000], ["M9", 121.200, 120.000], ["M9", 121.200, 128.000],
  ["M9", 121.200, 152.000], ["M9", 121.200, 160.000], ["M9", 121.200, 168.000], ["M9", 121.200, 192.000],
  ["M9", 121.200, 200.000], ["M9", 121.200, 208.000], ["M9", 121.200, 232.000], ["M9", 121.200, 240.000],
  ["M9", 121.200, 248.000], ["M9", 121.200, 272.000], ["M9", 121.200, 277.480], ["M9", 121.200, 282.960],
  ["M9", 161.200, 0.000], ["M9", 161.200, 4.000], ["M9", 161.200, 8.000], ["M9", 161.200, 32.000],
  ["M9", 161.200, 40.000], ["M9", 161.200, 48.000], ["M9", 161.200, 72.000], ["M9", 161.200, 80.000],
  ["M9", 161.200, 88.000], ["M9", 161.200, 112.000], ["M9", 161.200, 120.000], ["M9", 161.200, 128.000],
  ["M9", 161.200, 152.000], ["M9", 161.200, 160.000], ["M9", 161.200, 168.000], ["M9", 161.200, 192.000],
  ["M9", 161.200, 200.000], ["M9", 161.200, 208.000], ["M9", 161.200, 232.000], ["M9", 161.200, 240.000],
  ["M9", 161.200, 248.000], ["M9", 161.200, 272.000], ["M9", 161.200, 277.480], ["M9", 161.200, 282.960],
  ["M9", 201.200, 0.000], ["M9", 201.200, 4.000], ["M9", 201.200, 8.000], ["M9", 201.200, 32.000],
  ["M9", 201.200, 40.000], ["M9", 201.200, 48.000], ["M9", 201.200, 72.000], ["M9", 201.200, 80.000],
  ["M9", 201.200, 88.000], ["M9", 201.200, 112.000], ["M9", 201.200, 120.000], ["M9", 201.200, 128.000],
  ["M9", 201.200, 152.000], ["M9", 201.200, 160.000], ["M9", 201.200, 168.000], ["M9", 201.200, 192.000],
  ["M9", 201.200, 200.000], ["M9", 201.200, 208.000], ["M9", 201.200, 232.000], ["M9", 201.200, 240.000],
  ["M9", 201.200, 248.000], ["M9", 201.200, 272.000], ["M9", 201.200, 277.480], ["M9", 201.200, 282.960],
  ["M9", 241.200, 0.000], ["M9", 241.200, 4.000], ["M9", 241.200, 8.000], ["M9", 241.200, 32.000],
  ["M9", 241.200, 40.000], ["M9", 241.200, 48.000], ["M9", 241.200, 72.000], ["M9", 241.200, 80.000],
  ["M9", 241.200, 88.000], ["M9", 241.200, 112.000], ["M9", 241.200, 120.000], ["M9", 241.200, 128.000],
  ["M9", 241.200, 152.000], ["M9", 241.200, 160.000], ["M9", 241.200, 168.000], ["M9", 241.200, 192.000],
  ["M9", 241.200, 200.000], ["M9", 241.200, 208.000], ["M9", 241.200, 232.000], ["M9", 241.200, 240.000],
  ["M9", 241.200, 248.000], ["M9", 241.200, 272.000], ["M9", 241.200, 277.480], ["M9", 241.200, 282.960],
  ["M9", 281.200, 0.000], ["M9", 281.200, 4.000], ["M9", 281.200, 8.000], ["M9", 281.200, 32.000],
  ["M9", 281.200, 40.000], ["M9", 281.200, 48.000], ["M9", 281.200, 72.000], ["M9", 281.200, 80.000],
  ["M9", 281.200, 88.000], ["M9", 281.200, 112.000], ["M9", 281.200, 120.000], ["M9", 281.200, 128.000],
  ["M9", 281.200, 152.000], ["M9", 281.200, 160.000], ["M9", 281.200, 168.000], ["M9", 281.200, 192.000],
  ["M9", 281.200, 200.000], ["M9", 281.200, 208.000], ["M9", 281.200, 232.000], ["M9", 281.200, 240.000],
  ["M9", 281.200, 248.000], ["M9", 281.200, 272.000], ["M9", 281.200, 277.480], ["M9", 281.200, 282.960],
  ["M9", 321.200, 0.000], ["M9", 321.200, 4.000], ["M9", 321.200, 8.000], ["M9", 321.200, 32.000],
  ["M9", 321.200, 40.000], ["M9", 321.200, 48.000], ["M9", 321.200, 72.000], ["M9", 321.200, 80.000],
  ["M9", 321.200, 88.000], ["M9", 321.200, 112.000], ["M9", 321.200, 120.000], ["M9", 321.200, 128.000],
  ["M9", 321.200, 152.000], ["M9", 321.200, 160.000], ["M9", 321.200, 168.000], ["M9", 321.200, 192.000],
  ["M9", 321.200, 200.000], ["M9", 321.200, 208.000], ["M9", 321.200, 232.000], ["M9", 321.200, 240.000],
  ["M9", 321.200, 248.000], ["M9", 321.200, 272.000], ["M9", 321.200, 277.480], ["M9", 321.200, 282.960],
  ["M9", 361.200, 0.000], ["M9", 361.200, 4.000], ["M9", 361.200, 8.000], ["M9", 361.200, 32.000],
  ["M9", 361.200, 40.000], ["M9", 361.200, 48.000], ["M9", 361.200, 72.000], ["M9", 361.200, 80.000],
  ["M9", 361.200, 88.000], ["M9", 361.200, 112.000], ["M9", 361.200, 120.000], ["M9", 361.200, 128.000],
  ["M9", 361.200, 152.000], ["M9", 361.200, 160.000], ["M9", 361.200, 168.000], ["M9", 361.200, 192.000],
  ["M9", 361.200, 200.000], ["M9", 361.200, 208.000], ["M9", 361.200, 232.000], ["M9", 361.200, 240.000],
  ["M9", 361.200, 248.000], ["M9", 361.200, 272.000], ["M9", 361.200, 277.480], ["M9", 361.200, 282.960],
]

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Power and area of release 1.1, beside the locked limits. The top's power
# counts each partition at its own run's figure.
[[goal]]
figure = "power_mw"
max    = 405.0

[[goal]]
figure = "cell_area_um2"
max    = 9500

# The new layout has no ECO goals against release 1.4's top, which it does
# not start from. The spare plan: 70 clusters of 12 spares and one tie-low
# cell each, but the 17 clusters added for reach, which hold no flop. The
# command's cells_added counts the 823 spares and leaves the tie-low cells
# out, so the placed cells hold the 893 spares and ties over the routed
# top's 59,085 (run top_relayout_02). That count follows the layout, and is
# taken from the routed top that the spare stage starts from. No cell of
# the routed top is removed, moved or resized.
[[goal]]
figure = "cells_added"
min    = 823
max    = 823

[[goal]]
figure = "placed_cells"
min    = 59978
max    = 59978

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
