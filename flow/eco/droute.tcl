source flow/part/settings.tcl
set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $::env(REPAIRED_DB)
set block [ord::get_db_block]

# the router goes on from the repaired wires while its markers fall. Where they stop falling, the
# marked nets' wires are taken up first, so that it draws them afresh.
set markers 1
set last 2
for {set call 1} {$call <= 10 && $markers} {incr call} {
  if {$call > 1 && $markers >= $last} {
    set drc_report [open $reports/droute_drc.rpt]
    set marked [lsort -unique [regexp -all -inline -line {net:\S+} [read $drc_report]]]
    close $drc_report
    foreach item $marked {
      set net [$block findNet [string range $item 4 end]]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "router: wires of [llength $marked] marked nets taken up"
  }
  set last $markers
  detailed_route -output_drc $reports/droute_drc.rpt -bottom_routing_layer M2 -top_routing_layer $route_layer_top
  set drc_report [open $reports/droute_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $drc_report]]
  close $drc_report
  puts "router markers $markers after call $call"
}
check_placement -verbose
if {$markers} {
  puts "router: $markers markers stay"
}

write_db $results/$design.odb
write_def $results/$design.def
