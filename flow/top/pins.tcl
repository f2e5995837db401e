source flow/top/pin_rows.tcl

# clock, reset and operations at the inner corner, on both notch edges
# clk and rst_n take the corner itself, so the clock tree starts beside the hub. the upper half of
# op_data starts four grid steps east of the corner, because every bus from the hub to the east
# strips bends in the strip's gcells right at the corner, and pins there left no tracks to turn in.
# the router takes the notch as an obstruction, so these pins stand two tracks back from its edges
set notch_clearance [expr {2 * $track_pitch}]
set corner_pins [concat clk rst_n op_valid op_ready [bus op_data 0 31]]
pin_row $corner_pins east [expr {$notch_x - $notch_clearance}] [expr {$notch_y + $grid_y}] $pin_pitch
pin_row [bus op_data 32 63] north [expr {$notch_y - $notch_clearance}] [expr {$notch_x + 4 * $grid_y}] $pin_pitch

# samples and results on the west edge, at the south end of the upper west quadrant beside the FIFOs
set sample_pins [concat smp_valid smp_ready [bus smp_data 0 127]]
set result_pins [concat res_valid res_ready [bus res_data 0 127]]
set next [pin_row $sample_pins west 0 [expr {$notch_y + $grid_y}] $pin_pitch]
pin_row $result_pins west 0 [expr {$next + 2 * $pin_pitch}] $pin_pitch

# apb and scan on the north edge, around the middle of the quadrant
set apb_pins [concat pclk presetn psel penable pwrite [bus paddr 0 11] [bus pwdata 0 31] [bus prdata 0 31] pready pslverr]
set scan_pins [concat scan_en test_mode [bus scan_in 0 8] [bus scan_out 0 8]]
set north_start [expr {$notch_x / 2 - ([llength $apb_pins] + [llength $scan_pins] + 2) * $pin_pitch / 2}]
set next [pin_row $apb_pins north $die_height $north_start $pin_pitch]
pin_row $scan_pins north $die_height [expr {$next + 2 * $pin_pitch}] $pin_pitch

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}
