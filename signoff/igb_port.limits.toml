# Guingamp-IGB port partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 48000                    # ceiling: twice the planned 24,000 cells

[limits]
ir_drop_pct = 0.5                # partition share of the 3% budget; the top holds 2.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 3.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889               # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 1.28                 # 781.25 MHz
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

# outline at RTL freeze: 65.34 x 130.68 um, 2:1, 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 8539
