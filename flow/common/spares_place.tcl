# spare blocks of the partition
source flow/common/spares.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x1 [expr {double([$core xMin]) / $dbu}]
set core_x2 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMin]) / $dbu}]
set core_y2 [expr {double([$core yMax]) / $dbu}]

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      expr {double($value) / $dbu}
    }]
  }
}
set macro_boxes [lsort -real -index 0 $macro_boxes]
set field_top [expr {[lindex [lsort -real -index 1 $macro_boxes] 0 1] - $macro_row_gap}]
set north_bottom [expr {[lindex [lsort -real -decreasing -index 3 $macro_boxes] 0 3] + $macro_row_gap}]

# pin channels between the macros of each pair, less the keep-out and a margin along both pin
# edges, which the wires to the macros' pins cross
set channels {}
foreach west [lrange $macro_boxes 0 end-1] east [lrange $macro_boxes 1 end] {
  set x1 [expr {[lindex $west 2] + $macro_halo + $spare_channel_margin}]
  set x2 [expr {[lindex $east 0] - $macro_halo - $spare_channel_margin}]
  if {$x2 > $x1} {
    set y1 [expr {[lindex $west 1] + $macro_row_gap}]
    set y2 [expr {[lindex $west 3] - $macro_row_gap}]
    lappend channels [list $x1 $y1 $x2 $y2]
  }
}

# the grid below the macros spans only the rows that the first pass filled, since the lowest rows
# stay empty
set anchors {}
set field_bottom $field_top
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set field_bottom [expr {min($field_bottom, double($y) / $dbu)}]
  if {[regexp $spare_anchor [$inst getName] -> lane]} {
    dict lappend anchors $lane [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}

spare_sites
set names [lsort -unique [lmap cell [spare_cells] {lindex $cell 1}]]
foreach name $names {
  if {[regexp {^row(\d+)col(\d+)$} $name -> row column]} {
    set x [expr {$core_x1 + ($column + 0.5) * ($core_x2 - $core_x1) / $spare_columns}]
    set y [expr {$field_bottom + ($row + 0.5) * ($field_top - $field_bottom) / $spare_field_rows}]
    place_spare_block $name $x $y [list $core_x1 $core_y1 $core_x2 $field_top]
  } elseif {[regexp {^north(\d+)$} $name -> column]} {
    set x [expr {$core_x1 + ($column + 0.5) * ($core_x2 - $core_x1) / $spare_columns}]
    place_spare_block $name $x [expr {($north_bottom + $core_y2) / 2}] [list $core_x1 $north_bottom $core_x2 $core_y2]
  } elseif {[regexp {^lane(\d+)$} $name -> lane]} {
    if {![dict exists $anchors $lane]} {
      error "spares: no register of lane $lane matches $spare_anchor"
    }
    set points [dict get $anchors $lane]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set channel [lindex [lsort -real -index 0 [lmap box $channels {
      list [expr {abs(([lindex $box 0] + [lindex $box 2]) / 2 - $x)}] $box
    }]] 0 1]
    lassign $channel x1 y1 x2 y2
    place_spare_block $name [expr {min(max($x, $x1), $x2)}] [expr {min(max($y, $y1), $y2)}] $channel
  } else {
    error "spares: block $name is in no plan of the partition"
  }
}
report_spares
