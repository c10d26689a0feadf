# Guingamp-IGB top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 40000                    # ceiling: twice the planned 20,000 cells at the top

[limits]
ir_drop_pct = 2.5                # top share of the 3% budget; each partition holds 0.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 8.0
macro_mw.fakeram7_64x256 = 6.0
macro_mw.fakeregfile_128x64 = 3.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889               # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "rx_clk_*"
modes = ["func"]
period_ns = 1.28                 # 781.25 MHz, one clock per MAC
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0                 # 100 MHz
uncertainty_ns = [0.008, 0.027]

# every clock in every mode, generated ones included
[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.027]

# MAC receive streams, each on its own rx_clk_N
[[timing.port]]
name = "mac*"
modes = ["func"]
input_pct = [0, 45]

# fabric egress link
[[timing.port]]
name = "fab_tx_*"
modes = ["func"]
output_pct = [0, 50]

# fabric credit return
[[timing.port]]
name = "fab_credit_*"
modes = ["func"]
input_pct = [0, 45]

# sustained egress throughput, printed by the workload run as 'FIGURE egress_gbps N'
[[goal]]
figure = "bench_egress_gbps"
min = 540

# outline at RTL freeze: 362.88 x 282.96 um, channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 102681
