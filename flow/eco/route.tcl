set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# a session of its own from the DEF, in which every net that the change leaves alone is special, so
# that the router keeps its wires and routes only the changed nets
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PATCHED_DEF)
set block [ord::get_db_block]

proc read_names {path} {
  set channel [open $path]
  set names [split [string trim [read $channel]] \n]
  close $channel
  return $names
}

# nets that lost a pin keep no wire
set route {}
foreach name [read_names $::env(TOUCHED_NETS)] {
  dict set route $name 1
}
set anew 0
foreach name [read_names $::env(REWIRED_NETS)] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr anew
  }
}
puts "route: $anew nets routed anew"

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
puts "route: $held nets held as special wires, $shapes shapes; [dict size $route] nets to route"
set out [open $results/routed_nets.txt w]
puts $out [join [dict keys $route] \n]
close $out

# the change's wires stay on the lower layers, so the upper ones keep their masks
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
lassign [split $::env(ECO_LAYERS) -] bottom top
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
set channel [open $reports/route_drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "router markers $markers"

write_def $results/routed_nets.def
