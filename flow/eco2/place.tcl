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
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]

# Frozen nets on paths with little setup slack are held in place, even where they cross a new
# cell's pins, since a detour round a new cell cost such paths up to 36 ps (eco2-part-1).
read_spef $::env(FROZEN_SPEF)
set critical_slack 60
set critical {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set slack [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slack_max]
      if {$slack < $critical_slack} {
        lappend critical [$net getName]
      }
      break
    }
  }
}
set out [open $::env(RESULTS_DIR)/critical_nets.txt w]
puts $out [join $critical \n]
close $out
puts "critical: [llength $critical] frozen nets with under $critical_slack ps of setup slack"

# frozen places and nets, for the counts at the end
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
proc pin_set {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set frozen_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set frozen_pins [$net getName] [pin_set $net]
  }
}

# fill comes out, and goes back wherever no new cell lands
foreach name [dict keys $fill] {
  odb::dbInst_destroy [$block findInst $name]
}

# the patch: new cells, spare gates taken off their tie net, and their connections
proc patch_net {name} {
  set block [ord::get_db_block]
  if {[string index $name 0] eq "@"} {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 1 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "patch: no cell for $name"
    }
    set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
  } else {
    set net [$block findNet $name]
  }
  if {$net eq "NULL"} {
    error "patch: no net $name"
  }
  return $net
}
set added {}
set spares {}
set near {}
set patch [open $::env(PATCH_FILE)]
while {[gets $patch line] >= 0} {
  set fields [split $line]
  switch [lindex $fields 0] {
    cell {
      lassign $fields - name master
      lappend added [odb::dbInst_create $block [$db findMaster $master] $name]
    }
    spare {
      set inst [$block findInst [lindex $fields 1]]
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 0
          $iterm disconnect
        }
      }
      lappend spares $inst
    }
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    connect {
      lassign $fields - name pin net
      [[$block findInst $name] findITerm $pin] connect [patch_net $net]
    }
    reconnect {
      lassign $fields - name pin net
      set iterm [[$block findInst $name] findITerm $pin]
      $iterm disconnect
      $iterm connect [patch_net $net]
    }
    near {
      dict set near [lindex $fields 1] [lindex $fields 2]
    }
    default {
      error "patch: unread line $line"
    }
  }
}
close $patch

# The tie net of each lane's spares loses the stubs to the spares that the change takes, which the
# router redraws, and one tie cell then left 76 spare inputs over the slew limit (eco2-part-1). The
# spares that stay are tied by a new tie cell for every group of pins, in the order of their rows.
set tie_group 64
set ties 0
foreach net [$block getNets] {
  if {![string match spare_low_* [$net getName]]} {
    continue
  }
  $net setDoNotTouch 0
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend pins [list $y $x $iterm]
    }
  }
  set pins [lsort -integer -index 1 [lsort -integer -index 0 $pins]]
  set lane [string range [$net getName] [string length spare_low_] end]
  for {set first $tie_group} {$first < [llength $pins]} {incr first $tie_group} {
    set name "round_keep_${lane}_tie_[expr {$first / $tie_group}]"
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] $name]
    set low [odb::dbNet_create $block "${name}_low"]
    [$tie findITerm L] connect $low
    foreach pin [lrange $pins $first [expr {$first + $tie_group - 1}]] {
      set iterm [lindex $pin 2]
      set spare [$iterm getInst]
      $spare setDoNotTouch 0
      $iterm disconnect
      $iterm connect $low
      $spare setDoNotTouch 1
    }
    $low setDoNotTouch 1
    $tie setDoNotTouch 1
    lappend added $tie
    incr ties
  }
}
global_connect
puts "patch: [llength $added] new cells with $ties tie cells, [llength $spares] spare gates used"

# each new cell starts beside the cell named for it, or at the mean of the placed cells that it
# connects, new ones once they have a place
foreach inst $added {
  if {[dict exists $near [$inst getName]]} {
    $inst setLocation {*}[[$block findInst [dict get $near [$inst getName]]] getLocation]
    $inst setPlacementStatus PLACED
  }
}
set unplaced {}
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} {
    lappend unplaced $inst
  }
}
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
          lappend xs [lindex [$neighbour getLocation] 0]
          lappend ys [lindex [$neighbour getLocation] 1]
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

# The side term goes south of the ends of the register file's pin channels, where the frozen wires
# fill under a third of the tracks against over half at the dump registers and the spares.
set ceiling [expr {round(73.0 * [$block getDbUnitsPerMicron])}]
foreach inst $added {
  if {![dict exists $near [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {min($y, $ceiling)}]
  }
}

# Only the new cells move. The side term is padded so that its pins spread over more rows than
# packed, and the cells that stand beside a frozen one are not, so that they stay close to it.
set padding 4
set new_names [lmap inst $added {$inst getName}]
set spread [lmap inst $added {expr {[dict exists $near [$inst getName]] ? [continue] : [$inst getName]}}]
set_placement_padding -instances [get_cells $spread] -left $padding -right $padding
set frozen_insts {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend frozen_insts $inst
  }
}
detailed_placement -max_displacement {40 20}

# Repair sizes and buffers the new cells alone, since the side term was mapped without wires. The
# frozen cells and nets, the spares among them, are left as they are. The margin covers the detours
# of the final route among held wires, which global routing does not see, and no cell is made
# smaller, since the first repair gave back the margin that way and the routed ECO missed by 12 ps.
set setup_margin 80
set frozen_cells [get_cells [lmap inst $frozen_insts {$inst getName}]]
set frozen_nets [get_nets [lmap net [$block getNets] {
  expr {[dict exists $frozen_pins [$net getName]] && ![$net isSpecial] ? [$net getName] : [continue]}}]]
set_dont_touch $frozen_cells
set_dont_touch $frozen_nets
set_routing_layers -signal M2-$route_layer_top -clock M2-$route_layer_top
global_route -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_size_down -skip_cell_moves -skip_placing_again
detailed_placement -max_displacement {40 20}
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
unset_dont_touch $frozen_cells
unset_dont_touch $frozen_nets
foreach inst $frozen_insts {
  $inst setPlacementStatus PLACED
}
set added [lmap inst [$block getInsts] {expr {[dict exists $frozen [$inst getName]] ? [continue] : $inst}}]
set new_names [lmap inst $added {$inst getName}]
puts "repair: [llength $added] new cells"
check_placement -verbose

# fill back in the gaps that stay free
set taken {}
foreach inst $added {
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

# Only the nets whose pins changed are routed. A frozen one keeps its wires, and the router adds the
# branch to its new pin. The spares' tie nets keep theirs too, and the router takes the stubs off the
# pins that they left: routed anew, the tie net of lane 0 broke the slew limit (eco2-part-1).
set touched {}
set touched_frozen 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $frozen_pins $name]} {
    if {[dict get $frozen_pins $name] eq [pin_set $net]} {
      continue
    }
    incr touched_frozen
  }
  lappend touched $name
}
set out [open $results/touched_nets.txt w]
puts $out [join $touched \n]
close $out
set out [open $results/new_cells.txt w]
puts $out [join [concat $new_names [lmap inst $spares {$inst getName}]] \n]
close $out
puts "nets to route: [llength $touched], $touched_frozen of them frozen nets whose pins changed"

# placement estimate of the new paths
estimate_parasitics -placement
report_checks -path_delay max -through [get_pins -of_objects [get_cells $new_names]] -group_path_count 5 \
  -fields {fanout cap slew} -digits 1 > $reports/place_setup.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $results/$design.odb
write_def $results/$design.def
