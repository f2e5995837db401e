source flow/part/settings.tcl
set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# a session of its own from the DEF, whose clock nets become special so that the router keeps them
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PATCHED_DEF)
set block [ord::get_db_block]

# Nets that lost pins, the spares' tie nets and the inverters' outputs that no longer reach the write
# data, would short their old stubs to the new nets on those pins. They keep no wire and are drawn again.
set rewired 0
set names [open $::env(REWIRED_NETS)]
foreach name [split [string trim [read $names]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
close $names
puts "nets routed anew: $rewired"

# The mouths of the register file's pin channels, which every new wire from the result registers
# crosses, hold over 70% of their vertical tracks. Held in place, the released wires there left the
# router over 1,000 markers (eco3-part-1), so every signal net keeps its wires but may make way. The
# clock nets are held, and so are the nets that have no wire and gain no pin.
set route {}
set names [open $::env(TOUCHED_NETS)]
foreach name [split [string trim [read $names]] \n] {
  dict set route $name 1
}
close $names
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
    dict set route [$net getName] 1
  }
}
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
puts "held: $held clock and unrouted nets as special wires, $shapes shapes; free to route: [dict size $route]"
set out [open $results/routed_nets.txt w]
puts $out [join [dict keys $route] \n]
close $out

set_routing_layers -signal M2-$route_layer_top -clock M2-$route_layer_top
global_route -congestion_report_file $reports/route_congestion.rpt -verbose -allow_congestion
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $route_layer_top \
  -verbose 1
set drc_report [open $reports/route_drc.rpt]
set markers [regexp -all -line {^violation type} [read $drc_report]]
close $drc_report
puts "router markers $markers"

# each further call goes on from the last one's wires, as long as the markers keep falling
set best $markers
set stalled 0
for {set call 2} {$call <= 16 && $markers && $stalled < 3} {incr call} {
  detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $route_layer_top
  set drc_report [open $reports/route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $drc_report]]
  close $drc_report
  puts "router markers $markers after call $call"
  if {$markers < $best} {
    set best $markers
    set stalled 0
  } else {
    incr stalled
  }
}

write_def $results/routed_nets.def
