kind = "block"
kit = "asap7"
cells = 28000                     # twice the estimate of 14,000 cells of the top's own

[limits]
ir_drop_pct = 2.0                 # top share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.8138             # crossings and asynchronous inputs, one core period

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8138                # 1228.8 MHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0                  # APB, 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                  # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.325]
output_ns = [0.0, 0.325]

[[timing.port]]
name = ["op_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_cycles_per_output"   # steady state of the 160-tap FIR workload
max = 10.0

[[goal]]
figure = "die_area_um2"   # rectangle: two thirds of the L's bounding box, 89% of the L's own 62,686 um2
max = 56000.0

[[goal]]
figure = "power_mw"       # FIR window, cluster: release 2.0's 97.42 mW, plus 2% of the top's own 13.06 mW
max = 97.69

[power]
macro_mw.fakeram7_256x32 = 1.2
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
