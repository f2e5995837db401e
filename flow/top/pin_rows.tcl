# pins on every fourth track
set pin_pitch [expr {192 * $um / 1000}]
set pin_depth [expr {84 * $um / 1000}]
set track_offset [expr {12 * $um / 1000}]
set track_pitch [expr {48 * $um / 1000}]

proc bus {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# edge is west (pins face east into the die), east (face west) or north (face south); edge_at is
# the edge's coordinate and start the first pin's position along it
proc pin_row {ports edge edge_at start step} {
  global pin_depth track_offset track_pitch
  set along [expr {$start - ($start - $track_offset) % $track_pitch}]
  foreach port $ports {
    if {[llength [get_ports $port]] != 1} {
      error "no port $port"
    }
    switch $edge {
      west { set layer M4; set size {0.084 0.024}; set x [expr {$edge_at + $pin_depth / 2}]; set y $along }
      east { set layer M4; set size {0.084 0.024}; set x [expr {$edge_at - $pin_depth / 2}]; set y $along }
      north { set layer M5; set size {0.024 0.084}; set x $along; set y [expr {$edge_at - $pin_depth / 2}] }
    }
    place_pin -pin_name $port -layer $layer -location [list [microns $x] [microns $y]] -pin_size $size
    set along [expr {$along + $step}]
  }
  return $along
}
