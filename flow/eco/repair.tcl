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
read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
source flow/common/read_sdc.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

# extracted as the partition's finish extracts
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/routed.spef
foreach corner {ss ff} {
  read_spef -corner $corner $results/routed.spef
}
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# the frozen cells and places, from the frozen layout
set frozen {}
set def [open $::env(FROZEN_DEF)]
set in_components 0
while {[gets $def line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \) (\S+)} $line -> name master x y orient]} {
    set orient [dict get {N R0 S R180 FN MY FS MX W R90 E R270 FW MXR90 FE MYR90} $orient]
    dict set frozen $name [list $master $x $y $orient]
  }
}
close $def

# fill out, for the count of what stays in place
set fill {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $fill_cells} {
    dict set fill [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}

# repair on the extracted wires sizes and buffers the new cells alone, as the first round did on
# placement. Frozen cells keep their masters and places. Hold is left as it stands, above zero:
# against the flow's 10 ps margin it took 221 buffers, which the router could not fit.
set_routing_layers -signal M2-$route_layer_top -clock M2-$route_layer_top
global_route -start_incremental
set kept {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    lappend kept [$inst getName]
  }
}
set kept_cells [get_cells $kept]
set_dont_touch $kept_cells
repair_timing -setup -setup_margin $setup_margin
unset_dont_touch $kept_cells
set moving {}
foreach inst [$block getInsts] {
  if {![dict exists $frozen [$inst getName]] && ![dict exists $fill [$inst getName]]} {
    lappend moving [$inst getName]
  }
}
puts "repair: [llength $moving] cells of the patch and its repairs, [dict size $frozen] frozen"
set_placement_padding -instances [get_cells $moving] -left 8 -right 8
foreach name $kept {
  [$block findInst $name] setPlacementStatus LOCKED
}
detailed_placement -max_displacement {40 20}
foreach name $kept {
  [$block findInst $name] setPlacementStatus PLACED
}
global_route -end_incremental -congestion_report_file $reports/repair_congestion.rpt

# fill back in the rows' gaps that stay free
set taken {}
foreach inst [$block getInsts] {
  if {![dict exists $frozen [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set restored 0
dict for {name place} $fill {
  lassign $place master x y orient
  set width [[$db findMaster $master] getWidth]
  set free 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      lassign $span low high
      if {$x < $high && $x + $width > $low} {
        set free 0
        break
      }
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
}
global_connect
check_placement -verbose
puts "fill: $restored of [dict size $fill] cells back in place"

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# the router goes on while its markers fall. Where they stop falling, the marked nets' wires are
# taken up first, so that it draws them afresh.
set markers 1
set last 2
for {set call 1} {$call <= 6 && $markers} {incr call} {
  if {$call > 1 && $markers >= $last} {
    set drc_report [open $reports/repair_drc.rpt]
    set marked [lsort -unique [regexp -all -inline -line {net:\S+} [read $drc_report]]]
    close $drc_report
    foreach item $marked {
      set net [$block findNet [string map {\\ {}} [string range $item 4 end]]]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "router: wires of [llength $marked] marked nets taken up"
  }
  set last $markers
  detailed_route -output_drc $reports/repair_drc.rpt -bottom_routing_layer M2 -top_routing_layer $route_layer_top
  set drc_report [open $reports/repair_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $drc_report]]
  close $drc_report
  puts "router markers $markers after call $call"
}
check_placement -verbose

# cells against the frozen database, fill aside
set counts {added 0 removed 0 moved 0 resized 0}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master in $fill_cells} {
    continue
  }
  if {![dict exists $frozen $name]} {
    dict incr counts added
    continue
  }
  lassign [dict get $frozen $name] old_master x y orient
  if {$old_master ne $master} {
    dict incr counts resized
  }
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    dict incr counts moved
  }
}
set frozen_count 0
dict for {name place} $frozen {
  if {[lindex $place 0] in $fill_cells} {
    continue
  }
  incr frozen_count
  if {[$block findInst $name] eq "NULL"} {
    dict incr counts removed
  }
}
puts [format "cells against the frozen database: %d added, %d removed, %d moved, %d resized of %d" \
  [dict get $counts added] [dict get $counts removed] [dict get $counts moved] [dict get $counts resized] \
  $frozen_count]

write_db $results/$design.odb
write_def $results/$design.def
