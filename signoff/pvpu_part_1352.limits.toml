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
period_ns = 0.7398                # 1351.68 MHz, eleven times the NR sample rate
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0                  # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.025]

[[goal]]
figure = "die_area_um2"   # the outline of the 1228.8 MHz grade: 63.504 x 127.44 um
max = 8093.0

[[goal]]
figure = "power_mw"       # FIR window: 8.0 mW of fixed macro figures + 1.21 x the other 13.09 mW of the 1228.8 MHz grade
max = 23.84

[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
macro_mw.fakeregfile_128x64 = 2.0
