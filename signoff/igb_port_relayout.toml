# ============================================================================
# igb_port_relayout.toml
# Sign-off configuration of the partition in release 1.5
# ============================================================================

include = "signoff/igb_port.limits.toml"
design  = "designs/igb_port_relayout.json"

# Release 1.5 lays out the top alone again, so the partition is release
# 1.3's spare'd layout, judged with release 1.5's bench. Its function is
# release 1.2's, so the netlist of release 1.2's RTL is the reference of
# the equivalence check.
[files]
synth = "build/eco/igb_port/synth/igb_port.v"
def   = "build/spare/igb_port/final/igb_port.def"
gds   = "build/spare/igb_port/final/igb_port.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# The spare stage starts from release 1.2's routed partition and adds
# clusters of spare cells and their tie cells, moving and removing none of
# its cells but fill.
[frozen]
start  = "build/eco/igb_port/final/igb_port.def"
keep   = ["placement", "clock_tree", "pins", "pin_order", "outline", "logic"]
except = ["spare_*_flop*"]
reason = "each spare flop is a register that drives nothing, with D, SI and SE tied low, and is clocked now from a leaf of the tree so that a later fix that takes it leaves the tree as it is"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/igb_port.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/igb_port.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The partition's budgets follow from the top's. Every input is driven by a
# BUFx4 and every output drives 4 fF, in both modes.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# MAC receive: the top's 45% of 1.28 ns (0.576 ns) and 24 ps for the top's
# port buffer and stub at the die edge.
[[timing.port]]
name     = "mac_*"
modes    = ["func"]
input_ns = [0, 0.600]

# Link and register bus: 60% of 0.8889 ns is outside the partition, on the
# top's side of the channel.
[[timing.port]]
name      = "lnk_*"
modes     = ["func"]
input_ns  = [0, 0.5333]
output_ns = [0, 0.5333]

[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_ns  = [0, 0.5333]
output_ns = [0, 0.5333]

# Scan ports in the functional mode: a tenth of their chain clock's period,
# since their functional value is never captured.
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0, 10]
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

# The kit's fakeregfile model has the wrong ports, so the project's own
# stands in.
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# The top's memories, for the top's bench in which the partition is tested
[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "rx_rst_n"]
reason = "asynchronous resets, each released through igb_reset_sync in both clock domains"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx.wr_gray*", "u_read.rd_gray*"]
reason = "rx FIFO write and read pointers, Gray coded, each through a two-flop igb_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx.drop_gray*"]
reason = "32-bit count of frames dropped at SOP, Gray coded, through a two-flop igb_sync and read as RX_DROPS"

[[crossing]]
scheme = "synchroniser"
from   = ["core_up*"]
reason = "the core side's ready flag, held for the rx side's SOP check, through a two-flop igb_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.g_side*"]
reason = "rx FIFO sideband words, written on rx_clk and read only behind the synchronized write pointer"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["lnk_status[20]", "lnk_status[21]", "lnk_status[22]", "lnk_status[23]", "lnk_status[24]", "lnk_status[25]", "lnk_status[26]", "lnk_status[27]", "lnk_status[28]", "lnk_status[29]", "lnk_status[30]", "lnk_status[31]"]
reason = "bits 31:20 of the link status word are zero (Guingamp-IGB interface, section 6.1)"

[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "CLASS_MAP, the partition's only writable register, takes write data bits 8:0 (Guingamp-IGB interface, section 5.3)"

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

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Power and area of release 1.1, beside the locked limits: the partition's
# workload power at TT below 40 mW, and no growth of its cell area past
# release 1.1's goal.
[[goal]]
figure = "power_mw"
max    = 40.0

[[goal]]
figure = "cell_area_um2"
max    = 4250

# The spare plan: 26 clusters of 12 spares and one tie-low cell each,
# but the 4 clusters added for reach, which hold no flop. The command's
# cells_added counts the 308 spares and leaves the tie-low cells out, so
# the placed cells hold the 334 spares and ties over release 1.2's
# 22,621. No cell of release 1.2 is removed, moved or resized.
[[goal]]
figure = "cells_added"
min    = 308
max    = 308

[[goal]]
figure = "placed_cells"
min    = 22955
max    = 22955

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
