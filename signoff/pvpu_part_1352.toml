include = ["signoff/pvpu_part_1352.limits.toml", "signoff/pvpu_part_sources.toml"]
design = "designs/pvpu_part_1352.json"

# the 1351.68 MHz grade, built in a folder of its own
[vars]
part_dir = "build/pvpu_part_1352"

# the locked planned size is twice the specification's 28,000 cells, so the bar
# is held at 1.5 times the specification's figure: 0.75 of the locked one
[limits]
size_ratio = 0.75

[files]
synth = "$part_dir/synth/pvpu_part.v"
def = "$part_dir/final/pvpu_part.def"
gds = "$part_dir/final/pvpu_part.gds"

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
sdc = ["flow/sdc/pvpu_part_func_1352.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/pvpu_part_shift_1352.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops become scan flip-flops after the floorplan and are stitched after placement"

# port budgets of the partition at 739.8 ps, from the mean clock arrival (specification, Grades)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.29592]
output_ns = [0.0, 0.29592]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["srst_n", "bc_*"]
modes = ["func"]
input_ns = [0.0, 0.44]

[[timing.port]]
name = ["up_*"]
modes = ["func"]
output_ns = [0.0, 0.44]

[[timing.port]]
name = ["win_in*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["win_out*"]
modes = ["func"]
output_ns = [0.0, 0.3]

# a scan output must reach the next partition's lockup latch before it opens (r31-lockup-1)
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.49]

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
