source flow/part/settings.tcl
set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# a session of its own from the DEF, whose held nets become special so that the router keeps them
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PATCHED_DEF)
set block [ord::get_db_block]

set route {}
set names [open $::env(TOUCHED_NETS)]
foreach name [split [string trim [read $names]] \n] {
  dict set route $name 1
}
close $names

# frozen nets that an earlier call of this stage left the router no way past stay free to move
set free 0
set names [open $::env(FREE_NETS)]
foreach name [split [string trim [read $names]] \n] {
  if {$name ne "" && ![dict exists $route $name]} {
    dict set route $name 1
    incr free
  }
}
close $names
puts "frozen nets freed by an earlier call: $free"

# A frozen wire over a pin of a new cell can shut it in, so the nets whose M1 or V1 shapes touch a
# new cell, or whose M2 shapes cross one of its signal pins, stay free to move, with their wires.
# Clock nets and the nets of critical paths are held all the same.
set boxes {}
set pins {}
set cells [open $::env(NEW_CELLS)]
foreach name [split [string trim [read $cells]] \n] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  dict lappend boxes [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer pin_box
      dict lappend pins [$box yMin] [list [$pin_box xMin] [$pin_box xMax] [$pin_box yMin] [$pin_box yMax]]
    }
  }
}
close $cells
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_origin [tcl::mathfunc::min {*}[lmap row [$block getRows] {lindex [$row getOrigin] 1}]]
set critical {}
set names [open $::env(CRITICAL_NETS)]
foreach name [split [string trim [read $names]] \n] {
  dict set critical $name 1
}
close $names
set covering 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $route [$net getName]] || [$net getWire] eq "NULL"
      || [dict exists $critical [$net getName]] || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set walker [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $walker begin [$net getWire]
  set hit 0
  while {!$hit && [$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL" || [$via getName] ne "VIA12"} {
        continue
      }
      set targets $boxes
    } else {
      switch [[$shape getTechLayer] getName] {
        M1 { set targets $boxes }
        M2 { set targets $pins }
        default { continue }
      }
    }
    set first [expr {$row_origin + ([$shape yMin] - $row_origin) / $row_height * $row_height}]
    set last [expr {$row_origin + ([$shape yMax] - $row_origin) / $row_height * $row_height}]
    for {set row [expr {$first - $row_height}]} {$row <= $last} {incr row $row_height} {
      if {![dict exists $targets $row]} {
        continue
      }
      foreach target [dict get $targets $row] {
        if {[llength $target] == 3} {
          lassign $target x0 x1 y1
          set y0 $row
        } else {
          lassign $target x0 x1 y0 y1
        }
        if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
          set hit 1
          break
        }
      }
      if {$hit} {
        break
      }
    }
  }
  if {$hit} {
    dict set route [$net getName] 1
    incr covering
  }
}
puts "frozen nets over new cells, free to move: $covering"
set out [open $results/routed_nets.txt w]
puts $out [join [dict keys $route] \n]
close $out

# every other net keeps its shapes as special wires, vias included
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $route [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set walker [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "held: $held nets as special wires, $shapes shapes; to route: [dict size $route]"

set_routing_layers -signal M2-$route_layer_top -clock M2-$route_layer_top
global_route -congestion_report_file $reports/route_congestion.rpt -verbose -allow_congestion
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $route_layer_top \
  -verbose 1
set drc_report [open $reports/route_drc.rpt]
set markers [regexp -all -line {^violation type} [read $drc_report]]
close $drc_report
puts "router markers $markers"
for {set call 2} {$call <= 6 && $markers} {incr call} {
  detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $route_layer_top
  set drc_report [open $reports/route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $drc_report]]
  close $drc_report
  puts "router markers $markers after call $call"
}

# the held nets that markers still name, for the next call
set drc_report [open $reports/route_drc.rpt]
set blockers {}
foreach item [regexp -all -inline -line {net:\S+} [read $drc_report]] {
  set name [string range $item 4 end]
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net isSpecial] && $name ni {VDD VSS} && [$net getSigType] ne "CLOCK"} {
    dict set blockers $name 1
  }
}
close $drc_report
set out [open $results/blockers.txt w]
puts $out [join [dict keys $blockers] \n]
close $out
puts "held nets named by markers: [dict size $blockers]"

write_def $results/routed_nets.def
