include = ["signoff/pvpu_part.limits.toml", "signoff/pvpu_part_sources.toml"]
design = "designs/pvpu_part.json"

# the locked planned size is twice the specification's 28,000 cells, so the bar
# is held at 1.5 times the specification's figure: 0.75 of the locked one
[limits]
size_ratio = 0.75

[files]
synth = "build/pvpu_part/synth/pvpu_part.v"
def = "build/pvpu_part/final/pvpu_part.def"
gds = "build/pvpu_part/final/pvpu_part.gds"

# power and drop are judged over the FIR itself, between the figures that the bench's workload run
# prints, so that idle time and configuration writes do not dilute them
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# release 2.0: at least 10% under release 1.1's 48.28 mW over the same window (base11-power-1)
[[goal]]
figure = "power_mw"
max = 43.45

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.sv"]

# the top's coefficient macro, simulated by its model where the bench tests the partition in place
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["flow/sdc/pvpu_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/pvpu_part_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops become scan flip-flops after the floorplan and are stitched after placement"

# port budgets of the partition, from the mean clock arrival
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.3255]
output_ns = [0.0, 0.3255]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["srst_n", "bc_*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["up_*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["win_in*"]
modes = ["func"]
input_ns = [0.0, 0.5788]

[[timing.port]]
name = ["win_out*"]
modes = ["func"]
output_ns = [0.0, 0.3588]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[allow]]
what = "unread_input"
names = ["bc_coef[28]", "bc_coef[29]", "bc_coef[30]", "bc_coef[31]"]
reason = "scale[7:4] of a coefficient word is reserved and the lanes ignore it, so the partition does not register those bits"
