# notch
set block [ord::get_db_block]
set die [$block getDieArea]
set notch_x [$die xMax]
set notch_y [$die yMax]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x > [$die xMin] && $x < [$die xMax]} {
    set notch_x $x
  }
  if {$y > [$die yMin] && $y < [$die yMax]} {
    set notch_y $y
  }
}

# the program-control partition owns the notch, so every routing layer is closed there. A rectangle
# has none.
if {$notch_x < [$die xMax]} {
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      $notch_x $notch_y [$die xMax] [$die yMax]
  }
}
