# window link just south of the macro row, win_in and win_out at the same heights
set win_top [expr {$macro_y - $win_pin_gap}]
set win_track [expr {0.012 + floor(($win_top - 0.012) / 0.048) * 0.048}]
for {set bit 63} {$bit >= 0} {incr bit -1} {
  set y [expr {$win_track - (63 - $bit) * $win_pin_pitch}]
  place_pin -pin_name "win_in\[$bit\]" -layer $pin_layer_side -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name "win_out\[$bit\]" -layer $pin_layer_side -location [list $core_width $y] -force_to_die_boundary
}

# clock at the centre of the north edge
set centre [expr {$core_width / 2}]
place_pin -pin_name clk -layer $pin_layer_north -location [list $centre $core_height] -force_to_die_boundary

# the north edge in three groups: lanes 0 and 1 data, the common ports, lanes 2 and 3 data
set west_group {}
set east_group {}
set common_group {}
foreach port [get_ports {bc_* up_* srst_n scan_en test_mode scan_in* scan_out*}] {
  set name [get_full_name $port]
  if {[regexp {^(bc_wdata|up_rdata)\[(\d+)\]$} $name -> bus bit]} {
    if {$bit / 32 < 2} {
      lappend west_group $name
    } else {
      lappend east_group $name
    }
  } else {
    lappend common_group $name
  }
}

# a group takes one pin on every second free track between the strap pairs, with 5% to spare
set pin_step [expr {1.05 * $strap_pitch / $north_pins_per_pitch}]
set common_west [expr {$centre - [llength $common_group] * $pin_step / 2}]
set common_east [expr {$centre + [llength $common_group] * $pin_step / 2}]
set west_end [expr {$common_west - [llength $west_group] * $pin_step}]
set east_end [expr {$common_east + [llength $east_group] * $pin_step}]
set_io_pin_constraint -pin_names $west_group -region "top:$west_end-$common_west"
set_io_pin_constraint -pin_names $common_group -region "top:$common_west-$common_east"
set_io_pin_constraint -pin_names $east_group -region "top:$common_east-$east_end"
place_pins -hor_layers $pin_layer_side -ver_layers $pin_layer_north -min_distance 2 -min_distance_in_tracks
