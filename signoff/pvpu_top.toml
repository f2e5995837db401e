include = ["signoff/pvpu_top.limits.toml", "signoff/pvpu_top_bumps.toml"]
design = "design.json"

# the partition's views; CI points this at the placed partition's trial views
[vars]
part_views = "build/pvpu_part/final"

# the locked planned size is twice the specification's 14,000 cells of the top's own,
# so the bar is held at 1.5 times the specification's figure: 0.75 of the locked one
[limits]
size_ratio = 0.75

[files]
synth = "build/pvpu_top/synth/pvpu_top.v"
def = "build/pvpu_top/final/pvpu_top.def"
gds = "build/pvpu_top/final/pvpu_top.gds"

[[macro]]
name = "pvpu_part"
lef = "$part_views/pvpu_part.lef"
gds = "build/pvpu_part/final/pvpu_part.gds"
lib = { slow = "$part_views/pvpu_part_ss.lib", typical = "$part_views/pvpu_part_tt.lib", fast = "$part_views/pvpu_part_ff.lib" }
report = "build/signoff/pvpu_part/report.json"

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/sdc/pvpu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/pvpu_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops become scan flip-flops after the floorplan and are stitched, with lockup latches, after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at each partition's chain entry, clocked on the falling edge, for skew between the top and the partitions in shift"

# both resets are asynchronous at the pins and pass through two-flop synchronizers in their own domain
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside pins, synchronized for assertion and release"
