# the L: power and drop are judged over the FIR itself, between the figures that the bench's workload run
# prints, so that idle time and configuration writes do not dilute them
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# release 2.0: at least 10% under release 1.1's 209.87 mW over the same window (base11-power-1)
[[goal]]
figure = "power_mw"
max = 188.88
