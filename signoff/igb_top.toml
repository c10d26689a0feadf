# ============================================================================
# igb_top.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/igb_top.limits.toml"
design  = "designs/igb_top.json"

[files]
synth = "build/igb_top/synth/igb_top.v"
def   = "build/igb_top/final/igb_top.def"
gds   = "build/igb_top/final/igb_top.gds"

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
# its own layout, one Liberty file a corner.
[[macro]]
name = "igb_port"
lef  = "build/igb_port/views/igb_port.lef"
gds  = "build/igb_port/final/igb_port.gds"
lib  = { slow = "build/igb_port/views/igb_port_slow.lib", typical = "build/igb_port/views/igb_port_typical.lib", fast = "build/igb_port/views/igb_port_fast.lib" }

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
