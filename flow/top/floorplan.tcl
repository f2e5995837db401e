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

# outline from the partition's size
# partition origins sit on 0.432 um in x and 2.16 um in y, where the sites, the rows and the M3 to M5
# tracks of both levels coincide, so the partitions' pins land on the top's tracks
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
# the strip under the notch is a channel between partitions, so it may not exceed 12 um
set band_height [expr {($part_top + 12 * $um) / $row_height * $row_height}]
if {$band_height - $part_top > 12 * $um} {
  error "strip of [microns [expr {$band_height - $part_top}]] um under the notch is over 12 um"
}
set die_height [expr {2 * $band_height}]
set notch_x [expr {$die_width / 2}]
set notch_y $band_height

# L outline
# the program-control partition owns the upper east quadrant. rows stop two rows short of the notch,
# because pdngen drops a follow-pin rail that lies on a notch edge
set inset [expr {2 * $row_height}]
set die_outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_outline [list 0 0 $die_width 0 $die_width [expr {$notch_y - $inset}] [expr {$notch_x - $inset}] [expr {$notch_y - $inset}] [expr {$notch_x - $inset}] $die_height 0 $die_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [lmap value $die_outline {microns $value}] \
  -core_area [lmap value $core_outline {microns $value}]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# partitions in a row along the lower band
for {set i 0} {$i < 4} {incr i} {
  set part_x($i) [expr {$part_x0 + $i * $part_pitch}]
  place_macro -macro_name u_part$i -location [list [microns $part_x($i)] [microns $part_y0]] -orientation R0
}

# coefficient store at the inner corner
# both banks stand against the notch's west edge with their pins to the west, facing the hub logic,
# and above the corner that the operation pins and the operation register take
set coefficient_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    lappend coefficient_macros [$inst getName]
  }
}
set coefficient_macros [lsort $coefficient_macros]
set macro_master [[ord::get_db] findMaster fakeram7_256x32]
set macro_east [expr {$notch_x - $inset - 2 * $um}]
set macro_x [expr {(($macro_east - [$macro_master getWidth]) / $grid_x) * $grid_x}]
set macro_y [snap_up [expr {$notch_y + 20 * $um}] $grid_y]
foreach name $coefficient_macros {
  place_macro -macro_name $name -location [list [microns $macro_x] [microns $macro_y]] -orientation R0
  set macro_location($name) [list $macro_x $macro_y]
  set macro_y [snap_up [expr {$macro_y + [$macro_master getHeight] + 4 * $um}] $grid_y]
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
# the upper operation word takes the west end of the strip above u_part2, below its pins
set word_width [expr {8 * $um}]
for {set i 0} {$i < 4} {incr i} {
  set strip_west($i) [expr {$i == 2 ? $part_x($i) + $word_width : $part_x($i)}]
  set strip_cells($i) [fence strip$i $strip_west($i) [expr {$part_top + $halo}] \
    [expr {$part_x($i) + $part_width}] [expr {$notch_y - $inset}] "^u_strip$i\[./\]"]
}
set wrap_cells [fence win_wrap [expr {$part_east + $halo}] $part_y0 $die_width $part_top {^u_win_wrap[./]}]

# upper operation word at the inner corner
# op_data[63:32] enters on the notch's south edge, where every bus to the east strips turns the
# corner, and its wires to a register in the hub were routed round the channels. the register's
# bits stand right below their pins instead, so the input budget covers only the short way in and
# the way round the corner to the sequencer has a whole cycle
set word_cells [fence operation_word $part_x(2) [expr {$part_top + $halo}] \
  $strip_west(2) [expr {$notch_y - $inset}] {^u_op_decode\.word\\?\[(3[2-9]|4[0-9]|5[0-7])\\?\]}]

source flow/top/pins.tcl

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [microns $halo] -halo_width_y [microns $halo]

# floorplan record
set report [open $reports/floorplan.txt w]
puts $report "die [microns $die_width] x [microns $die_height] um, notch x >= [microns $notch_x], y >= [microns $notch_y]"
puts $report "core inset at the notch [microns $inset] um"
for {set i 0} {$i < 4} {incr i} {
  puts $report "u_part$i [microns $part_x($i)] [microns $part_y0] to [microns [expr {$part_x($i) + $part_width}]] [microns $part_top]"
  puts $report "strip$i [microns $strip_west($i)] [microns [expr {$part_top + $halo}]] to [microns [expr {$part_x($i) + $part_width}]] [microns [expr {$notch_y - $inset}]], $strip_cells($i) cells"
}
puts $report "channel [microns $channel] um"
puts $report "win_wrap [microns [expr {$part_east + $halo}]] [microns $part_y0] to [microns $die_width] [microns $part_top], $wrap_cells cells"
puts $report "upper operation word [microns $part_x(2)] to [microns $strip_west(2)], $word_cells cells"
foreach name $coefficient_macros {
  lassign $macro_location($name) x y
  puts $report "$name [microns $x] [microns $y]"
}
close $report

write_db $results/pvpu_top.odb
write_def $results/pvpu_top.def
