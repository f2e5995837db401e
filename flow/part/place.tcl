source flow/part/settings.tcl
set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(FLOORPLAN_DB)
source flow/common/read_sdc.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-$route_layer_top -clock M2-$route_layer_top

# Multipliers and accumulators of lanes 0 to 3 in columns from west to east below the window
# pins. Left to itself, global placement forms the columns but may swap two lanes. Each column is
# only as tall as its cells need at the placement density, since a taller one spreads the products
# away from the window registers that feed them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macro_y [lindex [lsort -integer [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [lindex [$inst getLocation] 1] : [$core yMax]}
}]] 0]
set column_top [expr {$macro_y - round(($win_pin_gap + 64 * $win_pin_pitch) * $dbu)}]
set column_width [expr {[$core dx] / 4}]
for {set lane 0} {$lane < 4} {incr lane} {
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[regexp [format $column_pattern $lane] [$inst getName]]} {
      lappend members $inst
      set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    }
  }
  set height [expr {round($area / $column_width / $column_density)}]
  set region [odb::dbRegion_create $block "column_$lane"]
  odb::dbBox_create $region [expr {$lane * $column_width}] [expr {$column_top - $height}] \
    [expr {($lane + 1) * $column_width}] $column_top
  set group [odb::dbGroup_create $region "column_$lane"]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "column %d: %d cells, %.1f um tall" $lane [llength $members] [expr {double($height) / $dbu}]]
}

# first placement, then the spare blocks and the chains by location
global_placement -timing_driven -routability_driven -density $place_density

# the columns have set the order of the lanes, and a second pass without them shortens their paths.
# The spares are fixed before it, so that it places the logic around them.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
source flow/common/spares_place.tcl
global_placement -incremental -timing_driven -routability_driven -density $place_density
source flow/common/scan_stitch.tcl

estimate_parasitics -placement
buffer_ports
repair_design
global_connect
detailed_placement
improve_placement

# legalization moves cells, so slews and loads are repaired once more on the final places
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
check_placement -verbose

# supply and constraints
check_power_grid -net VDD
check_power_grid -net VSS
with_output_to_variable setup_messages {
  check_setup
}
puts -nonewline $setup_messages
if {[string trim $setup_messages] ne ""} {
  error "constraints: check_setup is not clean"
}

# timing at the slow corner with the sign-off derates and uncertainty
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
report_design_area > $reports/place_area.txt

write_db $results/$design.odb
write_def $results/$design.def
write_verilog $results/$design.v

# congestion seen by the global router, on a copy that is not saved
global_route -congestion_report_file $reports/place_congestion.rpt -allow_congestion -verbose
