set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set targets {}
dict for {group pattern} $spare_groups {
  set points {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend points [$inst getLocation]
    }
  }
  if {[llength $points] < $spare_blocks_per_group} {
    error "spares: [llength $points] cells match $pattern"
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]

  # strips of equal count along the longer side, a block at each strip's median
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  for {set k 0} {$k < $spare_blocks_per_group} {incr k} {
    set strip [lrange $points [expr {$k * [llength $points] / $spare_blocks_per_group}] \
      [expr {($k + 1) * [llength $points] / $spare_blocks_per_group - 1}]]
    set middle [expr {[llength $strip] / 2}]
    set x [lindex [lsort -integer [lmap point $strip {lindex $point 0}]] $middle]
    set y [lindex [lsort -integer [lmap point $strip {lindex $point 1}]] $middle]
    make_spare_block $group$k $spare_count
    lappend targets $group$k [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
  }
}

set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}]
spare_sites
foreach {name x y} $targets {
  place_spare_block $name $x $y $core_box
}
report_spares
