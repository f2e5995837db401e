set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(START_ODB)
source flow/common/read_sdc.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl

# the platform gives M8 and M9 no resistance, which stops any drop analysis of this grid
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# signals on M2 to M7, M6 and M7 over the partitions; M8 and M9 carry power only
set_routing_layers -signal M2-M7

# channel mouths
# every bus from the hub to the strips east of the inner corner bends there, and placement put its
# repeaters at the bends, over the channel mouths, where global routing then ran out of tracks.
# partial blockages hold the mouths to 20% while cells are placed, so the repeaters spread along
# the strips. they go before the check, since the mouths' fixed tap cells lie under them
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set partitions [lsort -integer -index 1 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pvpu_part"} continue
  list $inst [[$inst getBBox] xMin]
}]]
set strip_top [[lindex [[$block findRegion strip0] getBoundaries] 0] yMax]
set mouths {}
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  set box [[lindex $west 0] getBBox]
  set mouth [odb::dbBlockage_create $block [$box xMax] [expr {[$box yMax] - 10 * $um}] \
    [[[lindex $east 0] getBBox] xMin] $strip_top]
  $mouth setMaxDensity 20
  lappend mouths $mouth
}

# first placement, which the spare blocks and the scan chains are placed by
source flow/top/spares.tcl
global_placement -timing_driven -density 0.6
source flow/top/spares_place.tcl
source flow/top/scan_stitch.tcl

global_placement -timing_driven -incremental -density 0.6

# lockup latches
# the incremental placement pulls each latch toward the chain's flip-flop before it, once 190 um
# away across the band, and the half cycle from the latch into the partition then failed. each
# goes back beside its partition's scan input and is held there from the first legal placement
set lockup_latches {}
foreach inst [$block getInsts] {
  if {![regexp {^scan_lockup_(\d+)_(\d+)$} [$inst getName] -> part chain]} continue
  set pin [[[$block findInst u_part$part] findITerm "scan_in\[$chain\]"] getBBox]
  $inst setLocation [$pin xMin] [expr {[$pin yMax] + $um}]
  lappend lockup_latches $inst
}
estimate_parasitics -placement

# a buffer on every port, so that no port meets logic directly.
# test_mode is held by case analysis in the flow's constraints, which hides its net from buffering
# and repair, and its wire to the partitions then switched too slowly. it is freed for these two
# steps alone, so the clock tree is still built with it held
unset_case_analysis [get_ports test_mode]
buffer_ports
repair_design
set_case_analysis 0 [get_ports test_mode]

# timing is repaired on legal places, since buffers of the first placement that fell in the notch
# or over a partition move far when they are legalized
detailed_placement
foreach inst $lockup_latches {
  $inst setPlacementStatus FIRM
}
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
foreach mouth $mouths {
  odb::dbBlockage_destroy $mouth
}
check_placement

# placed timing at the slow corner with the partitions' views, ideal clocks, first as repair saw it
# and then in the functional mode, in which scan_en is held at 0
estimate_parasitics -placement
set timing $reports/place_timing.txt
report_worst_slack -max -digits 1 > $timing
report_tns -digits 1 >> $timing
report_worst_slack -min -digits 1 >> $timing
set_case_analysis 0 [get_ports scan_en]
set file [open $timing a]
puts $file "functional mode"
close $file
report_worst_slack -max -digits 1 >> $timing
report_tns -digits 1 >> $timing
report_worst_slack -min -digits 1 >> $timing
report_checks -path_delay max -group_path_count 5 -digits 1 -fields {fanout capacitance} >> $timing

# the broadcast from the hub to each strip and on into its partition, the window hops and the
# wrap-around through win_wrap
set paths $reports/place_paths.txt
file delete -force $paths
for {set i 0} {$i < 4} {incr i} {
  report_checks -path_delay max -to [get_cells u_strip$i.bc_*] -digits 1 >> $paths
  report_checks -path_delay max -to [get_pins u_part$i/bc_*] -digits 1 >> $paths
  report_checks -path_delay max -through [get_pins u_part$i/win_in*] -digits 1 >> $paths
}
report_checks -path_delay max -through [get_pins u_part3/win_out*] -digits 1 >> $paths

report_design_area > $reports/place_area.txt
write_db $results/pvpu_top.odb
write_def $results/pvpu_top.def
