source flow/part/settings.tcl
source flow/part/route_settings.tcl
set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

define_corners ss ff
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner ss $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner ff $lib
}
read_db $::env(CTS_DB)
set ::clock_tree_built 1
source flow/common/read_sdc.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $::env(DONT_USE_CELLS)

# signals and clocks on M2 to M5, M1 only for pin access
set_routing_layers -signal M2-$route_layer_top -clock M2-$route_layer_top
global_route -congestion_report_file $reports/route_congestion.rpt -verbose

# repair on the global routes, at both corners
estimate_parasitics -global_routing

# port budgets again, from the register nearest the mean arrival on the routed clock nets (cts.tcl)
if {$::env(BUDGETS_ON_WIRES)} {
  source flow/common/read_sdc.tcl
  estimate_parasitics -global_routing
}
report_worst_slack -max -digits 1 > $reports/route_before_repair.txt
report_worst_slack -min -digits 1 >> $reports/route_before_repair.txt
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repaired.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# The detailed router starts at M2 as well. Given M1, it drew wires over the cells' own M1 pins,
# which broke the V0 and M1 rules of the kit's deck and left markers at the pin channels.
proc router_markers {file} {
  set report [open $file]
  set count [regexp -all -line {^violation type} [read $report]]
  close $report
  return $count
}
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $route_layer_top

# The router stops after a few rounds that gain nothing. A second call starts from its wires and
# cleared the 330 markers at the pin channels' mouths that the 1351.68 MHz grade's first call left.
if {[router_markers $reports/route_drc.rpt] > 0} {
  puts "router markers [router_markers $reports/route_drc.rpt] after the first call"
  detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $route_layer_top
}
check_placement -verbose
puts "router markers [router_markers $reports/route_drc.rpt]"

write_db $results/$design.odb
write_def $results/$design.def
