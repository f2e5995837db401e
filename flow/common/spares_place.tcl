# each lane's spares in a cluster at the centre of its scaler
set block [ord::get_db_block]
set anchors {}
foreach inst [$block getInsts] {
  if {[regexp $spare_anchor [$inst getName] -> lane]} {
    lassign [$inst getLocation] x y
    dict lappend anchors $lane [list $x $y]
  }
}

set pitch_x [expr {round(1.08 * [$block getDbUnitsPerMicron])}]
set pitch_y [expr {round(0.54 * [$block getDbUnitsPerMicron])}]
dict for {lane points} $anchors {
  set centre_x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points])}]
  set centre_y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points])}]
  set column 0
  set row 0
  foreach inst [$block getInsts] {
    if {![string match "spare_${lane}_*" [$inst getName]]} {
      continue
    }
    $inst setLocation [expr {$centre_x + ($column - 6) * $pitch_x}] [expr {$centre_y + ($row - 6) * $pitch_y}]
    $inst setPlacementStatus PLACED
    incr column
    if {$column == 12} {
      set column 0
      incr row
    }
  }
  [$block findInst "spare_tie_$lane"] setLocation $centre_x $centre_y
}
