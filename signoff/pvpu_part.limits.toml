kind = "block"
kit = "asap7"
cells = 56000                     # twice the estimate of 28,000 cells

[limits]
ir_drop_pct = 1.0                 # partition share of the 3% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8138                # 1228.8 MHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0                  # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.025]

[[goal]]
figure = "die_area_um2"   # outline at RTL freeze: 63.504 x 127.44 um at the 54% starting utilization
max = 8093.0

[power]
macro_mw.fakeregfile_128x64 = 2.0
