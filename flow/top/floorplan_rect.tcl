set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design pvpu_top
source flow/common/read_sdc.tcl
set_dont_use $::env(DONT_USE_CELLS)

proc snap_up {value grid} {
  expr {(($value + $grid - 1) / $grid) * $grid}
}

proc microns {value} {
  format %.3f [ord::dbu_to_microns $value]
}

# the partition row, as in the L: origins on 0.432 um in x and 2.16 um in y, channels of 10.368 um
set block [ord::get_db_block]
set um [[ord::get_db_tech] getDbUnitsPerMicron]
set part_master [[ord::get_db] findMaster pvpu_part]
set part_width [$part_master getWidth]
set part_height [$part_master getHeight]
set grid_x [expr {432 * $um / 1000}]
set grid_y [expr {2160 * $um / 1000}]
set row_height [expr {270 * $um / 1000}]

set part_x0 [snap_up [expr {2 * $um}] $grid_x]
set part_pitch [snap_up [expr {$part_width + 10 * $um}] $grid_x]
set channel [expr {$part_pitch - $part_width}]
if {$channel > 12 * $um} {
  error "channel of [microns $channel] um between partitions is over 12 um"
}
set part_east [expr {$part_x0 + 3 * $part_pitch + $part_width}]
set die_width [snap_up [expr {$part_east + 8 * $um}] [expr {2 * 54 * $um / 1000}]]
set part_y0 [snap_up [expr {2 * $um}] $grid_y]
set part_top [expr {$part_y0 + $part_height}]

# the band above the partitions
# its lower part holds the strips, as tall as in the L, so that the broadcast and read-out stages
# keep the L's distances to their partitions' pins; the coefficient macros stand on it, and the die
# ends a row above them. The band is the top's own area and no channel between partitions.
set band_base [expr {($part_top + 12 * $um) / $row_height * $row_height}]
set strip_top [expr {$band_base - 2 * $row_height}]
set macro_master [[ord::get_db] findMaster fakeram7_256x32]
set macro_y [snap_up [expr {$band_base + 1 * $um}] $grid_y]
set macro_top [expr {$macro_y + [$macro_master getHeight]}]
set die_height [snap_up [expr {$macro_top + 1 * $um}] $row_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list 0 0 [microns $die_width] [microns $die_height]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# partitions in a row along the lower band, unmirrored
for {set i 0} {$i < 4} {incr i} {
  set part_x($i) [expr {$part_x0 + $i * $part_pitch}]
  place_macro -macro_name u_part$i -location [list [microns $part_x($i)] [microns $part_y0]] -orientation R0
}

# coefficient store east of the band's centre
# the macros' pins are all on their west edges, and the kit's view allows no mirrored copy, so both
# banks face west: bank 0 just east of the centre with the hub in front of it, bank 1 a gap further
# east with its own pins in that gap. The hub then stands at the centre, where its single-cycle
# paths to the farthest strips are shortest.
set coefficient_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    lappend coefficient_macros [$inst getName]
  }
}
set coefficient_macros [lsort $coefficient_macros]
set macro_gap [expr {12 * $um}]
set macro_x [snap_up [expr {$die_width / 2 + 4 * $um}] $grid_x]
foreach name $coefficient_macros {
  place_macro -macro_name $name -location [list [microns $macro_x] [microns $macro_y]] -orientation R0
  set macro_location($name) [list $macro_x $macro_y]
  set macro_x [snap_up [expr {$macro_x + [$macro_master getWidth] + $macro_gap}] $grid_x]
}

# the swap makes every flip-flop anew, so it comes before the regions take their members
source flow/common/scan_swap.tcl

# strip registers above their own partition, win_wrap east of u_part3
set halo [expr {1 * $um}]
proc fence {name x1 y1 x2 y2 pattern} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "no instance matches $pattern for region $name"
  }
  return $count
}
for {set i 0} {$i < 4} {incr i} {
  set strip_cells($i) [fence strip$i $part_x($i) [expr {$part_top + $halo}] \
    [expr {$part_x($i) + $part_width}] $strip_top "^u_strip$i\[./\]"]
}
set wrap_cells [fence win_wrap [expr {$part_east + $halo}] $part_y0 $die_width $part_top {^u_win_wrap[./]}]

source flow/top/pin_rows.tcl

# samples and results on the west edge, from the band's foot upward, where the FIFOs take them
set sample_pins [concat smp_valid smp_ready [bus smp_data 0 127]]
set result_pins [concat res_valid res_ready [bus res_data 0 127]]
set next [pin_row $sample_pins west 0 [expr {$part_top + $grid_y}] $pin_pitch]
set west_end [pin_row $result_pins west 0 [expr {$next + 2 * $pin_pitch}] $pin_pitch]
if {$west_end > $die_height - $grid_y} {
  error "west pins reach [microns $west_end] um, past the band"
}

# the north edge faces program control: APB and scan west, then clk and rst_n, then the operations,
# centred on the hub in front of bank 0, so that the clock enters beside the hub's registers and the
# operation word runs straight down to the operation register
set apb_pins [concat pclk presetn psel penable pwrite [bus paddr 0 11] [bus pwdata 0 31] [bus prdata 0 31] pready pslverr]
set scan_pins [concat scan_en test_mode [bus scan_in 0 8] [bus scan_out 0 8]]
set op_pins [concat clk rst_n op_valid op_ready [bus op_data 0 63]]
set north_count [expr {[llength $apb_pins] + [llength $scan_pins] + [llength $op_pins] + 4}]
set hub_centre [expr {[lindex $macro_location([lindex $coefficient_macros 0]) 0] - 12 * $um}]
set north_start [expr {$hub_centre - $north_count * $pin_pitch / 2}]
set next [pin_row $apb_pins north $die_height $north_start $pin_pitch]
set next [pin_row $scan_pins north $die_height [expr {$next + 2 * $pin_pitch}] $pin_pitch]
set north_end [pin_row $op_pins north $die_height [expr {$next + 2 * $pin_pitch}] $pin_pitch]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [microns $halo] -halo_width_y [microns $halo]

# lower band
# every pin of the partitions but the window's stands on their north edges, and the window crosses
# each channel as a straight wire, so no cell of the top belongs in the margins or channels around
# them. Without these blockages the first placement spilled 73 hub and FIFO registers there, down to
# the die's south edge, on leaves of their own far from the rest (rect-place-1). They are soft, since
# the tap cells stand in those rows.
set lower_band [list \
  [list 0 0 $die_width $part_y0] \
  [list 0 $part_y0 $part_x(0) $part_top]]
for {set i 0} {$i < 3} {incr i} {
  lappend lower_band [list [expr {$part_x($i) + $part_width}] $part_y0 $part_x([expr {$i + 1}]) $part_top]
}
foreach box $lower_band {
  [odb::dbBlockage_create $block {*}$box] setSoft
}

# floorplan record
set report [open $reports/floorplan.txt w]
puts $report "die [microns $die_width] x [microns $die_height] um, rectangle, [format %.1f [expr {[microns $die_width] * [microns $die_height]}]] um2"
puts $report "band [microns $part_top] to [microns $die_height] um, strips to [microns $strip_top] um"
for {set i 0} {$i < 4} {incr i} {
  puts $report "u_part$i [microns $part_x($i)] [microns $part_y0] to [microns [expr {$part_x($i) + $part_width}]] [microns $part_top]"
  puts $report "strip$i [microns $part_x($i)] [microns [expr {$part_top + $halo}]] to [microns [expr {$part_x($i) + $part_width}]] [microns $strip_top], $strip_cells($i) cells"
}
puts $report "channel [microns $channel] um"
puts $report "win_wrap [microns [expr {$part_east + $halo}]] [microns $part_y0] to [microns $die_width] [microns $part_top], $wrap_cells cells"
foreach name $coefficient_macros {
  lassign $macro_location($name) x y
  puts $report "$name [microns $x] [microns $y]"
}
puts $report "west pins [microns [expr {$part_top + $grid_y}]] to [microns $west_end] um"
puts $report "north pins [microns $north_start] to [microns $north_end] um"
close $report

write_db $results/pvpu_top.odb
write_def $results/pvpu_top.def
