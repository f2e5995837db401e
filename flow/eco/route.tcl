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
read_db $::env(FROZEN_DB)
set ::clock_tree_built 1
source flow/common/read_sdc.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]

# frozen places, for the count at the end
set frozen {}
set fill {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set place [list $master {*}[$inst getLocation] [$inst getOrient]]
  if {$master in $fill_cells} {
    dict set fill [$inst getName] $place
  } else {
    dict set frozen [$inst getName] $place
  }
}

# fill comes out, and goes back wherever no new cell lands, so that most of it keeps its name and place.
foreach name [dict keys $fill] {
  odb::dbInst_destroy [$block findInst $name]
}

# signals and clocks on M2 to M5, as the partition was routed
set_routing_layers -signal M2-$route_layer_top -clock M2-$route_layer_top
global_route -start_incremental

# new cells and nets
set patch [open $::env(PATCH_FILE)]
set added {}
set added_names {}
set touched {}
set old_inputs {}
while {[gets $patch line] >= 0} {
  set fields [split $line]
  switch [lindex $fields 0] {
    cell {
      lassign $fields - name master
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      lappend added $inst
      dict set added_names $name 1
    }
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    connect {
      lassign $fields - name pin net_name
      set net [$block findNet $net_name]
      [[$block findInst $name] findITerm $pin] connect $net
      dict set touched $net_name 1
    }
    reconnect {
      lassign $fields - name pin net_name
      set iterm [[$block findInst $name] findITerm $pin]
      lappend old_inputs [[$iterm getNet] getName]
      $iterm disconnect
      $iterm connect [$block findNet $net_name]
      dict set touched $net_name 1
    }
    default {
      error "patch: unread line $line"
    }
  }
}
close $patch
puts "patch: [llength $added] cells"

# dead gates are swept from the registers' old inputs backwards. Registers, macros, spare cells and
# cells kept on purpose stay, whatever they drive.
set removed 0
set work $old_inputs
while {[llength $work]} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      set loaded 1
    }
  }
  if {$loaded} {
    dict set touched [$net getName] 1
    continue
  }
  if {$driver ne "" && ![$driver isDoNotTouch] && [[$driver getMaster] findMTerm CLK] eq "NULL"
      && ![[$driver getMaster] isBlock] && ![string match spare_* [$driver getName]]} {
    set outputs_free 1
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne $net} {
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isInputSignal]} {
            set outputs_free 0
          }
        }
      }
      if {[$iterm isInputSignal]} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    if {!$outputs_free} {
      continue
    }
    odb::dbInst_destroy $driver
    incr removed
    lappend work {*}$inputs
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
puts "sweep: $removed cells removed"

# the spare gates stand beside the scalers, where routing was tightest already, and their inputs share
# one tie net a lane. Routed among them, the new cells left 3,361 router markers there. The gates
# that this change does not use make room for the new cells, and their tie pins free the tracks.
# spare flip-flops stay, since the clock tree and the scan chains pass through them.
set spares_removed 0
foreach net [$block getNets] {
  if {[string match spare_low_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] findMTerm CLK] eq "NULL"
      && ![string match spare_tie_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr spares_removed
  }
}
puts "spares: $spares_removed gates removed"
global_connect

# each new cell starts at the mean of the cells that it connects, new ones once they have a place.
set unplaced $added
for {set pass 0} {$pass < 20 && [llength $unplaced]} {incr pass} {
  set waiting {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE"} {
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {![llength $xs]} {
      lappend waiting $inst
      continue
    }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced]} {
  error "patch: [llength $unplaced] new cells have no placed neighbour"
}

# only the new cells move. Eight sites on either side of each spread their pins over more than twice
# the rows that they would take packed, in the crowded ends of the pin channels.
set_placement_padding -instances [get_cells [dict keys $added_names]] -left 8 -right 8
set statuses {}
foreach inst [$block getInsts] {
  if {![dict exists $added_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    dict set statuses [$inst getName] 1
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement {40 20}

# repair sizes and buffers the new cells alone. The new cells come from synthesis, which saw no
# wires, and their inputs hang on frozen nets.
set frozen_cells [get_cells [dict keys $statuses]]
set_dont_touch $frozen_cells
estimate_parasitics -placement
report_worst_slack -max -digits 1
repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
unset_dont_touch $frozen_cells
detailed_placement -max_displacement {40 20}
foreach name [dict keys $statuses] {
  [$block findInst $name] setPlacementStatus PLACED
}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -end_incremental -congestion_report_file $reports/route_congestion.rpt

# fill back in the rows' gaps that stay free
set taken {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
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

# the incremental session took up the wires of the nets whose pins changed. The rest of the
# changed nets lose theirs here.
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "nets changed: [dict size $touched], $rerouted of them with wires taken up here"

# the scalers stand at the south ends of the pin channels, where routing was tightest already.
# routed among the frozen wires, or on the frozen global routes, the changed nets left 11 to 3,700
# router markers there, so every signal net is routed again, globally first. The clock nets keep
# their wires.
set ripped 0
set clock_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_nets
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr ripped
}
puts "signal nets routed again: $ripped; clock nets kept: $clock_nets"
global_route -congestion_report_file $reports/route_congestion_all.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -fields {fanout cap slew} -digits 1 > $reports/route_setup.txt

detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $route_layer_top
check_placement -verbose
set drc_report [open $reports/route_drc.rpt]
set markers [regexp -all -line {^violation type} [read $drc_report]]
close $drc_report
puts "router markers $markers"

# each further call goes on from the wires of the last. Where the count stops falling, the marked
# nets' wires are taken up first, so that the router draws them afresh.
set last [expr {$markers + 1}]
for {set call 2} {$call <= 6 && $markers} {incr call} {
  if {$markers >= $last} {
    set drc_report [open $reports/route_drc.rpt]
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
  detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $route_layer_top
  set drc_report [open $reports/route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $drc_report]]
  close $drc_report
  puts "router markers $markers after call $call"
}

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
dict for {name place} $frozen {
  if {[$block findInst $name] eq "NULL"} {
    dict incr counts removed
  }
}
puts [format "cells against the frozen database: %d added, %d removed, %d moved, %d resized of %d" \
  [dict get $counts added] [dict get $counts removed] [dict get $counts moved] [dict get $counts resized] \
  [dict size $frozen]]

write_db $results/$design.odb
write_def $results/$design.def
