include = ["signoff/pvpu_top.limits.toml", "signoff/pvpu_top_bumps.toml", "signoff/pvpu_top_power.toml"]
design = "designs/pvpu_top_eco.json"

# the partition's views, and the copy of its abstract with its supply pins at the top's landings;
# CI points both at the placed partition's trial views
[vars]
part_views = "build/pvpu_part/final"
part_lef = "build/pvpu_top/pdn/pvpu_part.lef"

# the locked planned size is twice the specification's 14,000 cells of the top's own,
# so the bar is held at 1.5 times the specification's figure: 0.75 of the locked one
[limits]
size_ratio = 0.75

[files]
synth = "build/eco/synth/pvpu_top.v"
def = "build/pvpu_top_eco/final/pvpu_top.def"
gds = "build/pvpu_top_eco/final/pvpu_top.gds"


# release 2.1: the change takes spares of the released top by their wiring alone, so every cell,
# fill included, keeps its place, and no wire of the change reaches M8
[frozen]
start = "build/pvpu_top/final/pvpu_top.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "Pad", "V5", "V6", "V7", "V8", "V9"]
reason = "ERROR.COEF_ACTIVE and the new ID as a metal-only change on the released top"

# a metal-only change: no cell added, removed, resized or moved, fill included
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[macro]]
name = "pvpu_part"
lef = "$part_lef"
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
hold = { scan_en = 0, "pvpu_part/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops become scan flip-flops after the floorplan and are stitched, with lockup latches, after placement; the partitions' chain inputs then come from the lockup latches and are compared as in functional mode"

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

# the synchronized reset of each domain reaches the other only through two-flop synchronizers
[[crossing]]
scheme = "reset"
from = ["u_apb_reset_sync.stage2", "u_core_reset_sync.stage2"]
modes = ["func"]
reason = "each side sees the other's reset for the common-reset exchange and the CORE_RESET status"

[[crossing]]
scheme = "synchroniser"
from = ["u_handshake_apb.req", "u_handshake_core.ack", "u_handshake_core.common_req", "u_handshake_apb.common_ack", "u_handshake_core.reset_note", "u_apb.reset_note_ack"]
reason = "request and acknowledge levels of the four-phase handshakes, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_handshake_apb.req_addr", "u_handshake_apb.req_write", "u_handshake_apb.req_wdata"]
reason = "request payload, held stable while the request is high and used by the core only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_handshake_core.resp_rdata", "u_handshake_core.resp_err"]
reason = "response, held stable while the acknowledge is high and taken by the APB side only after its synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["op_data[58]", "op_data[59]", "op_data[60]", "op_data[61]", "op_data[62]", "op_data[63]", "paddr[0]", "paddr[1]"]
reason = "op_data[63:58] is reserved and ignored, and APB addresses are word addresses, so paddr[1:0] is ignored"
