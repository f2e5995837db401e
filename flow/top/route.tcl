set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

source flow/top/corners.tcl
read_db $::env(START_ODB)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
source flow/top/built_sdc.tcl

# signals on M2 to M7, clock trunks on M5 to M7; over the partitions the abstract leaves M6 and M7
set_routing_layers -signal M2-M7 -clock M5-M7

source flow/top/notch_obstruction.tcl

# no buffers against crosstalk, which no limit here asks for and which the repair would otherwise
# put on every long wire over the partitions
set_signoff_parts -noise_cures 0

global_route -congestion_report_file $reports/congestion.rpt -verbose

# repair on the global routes at both corners
estimate_parasitics -global_routing
global_route -start_incremental

# the tree is evened out again on the global routes, since a branch that doubles back from the
# east strip to the inner corner came out 40 ps later than the tree builder's own estimate
repair_clock_tree -max_skew 20 -max_slew 60 -no_timing -judge_by skew

# slew is repaired 10% inside the limit, since a long scan link that met it here read 325 ps at
# sign-off, over the 320 ps limit (r20-top-signoff-1)
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin $hold_margin
source flow/top/port_buffers.tcl
restore_port_buffers BUFx2_ASAP7_75t_R
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
source flow/top/clock_report.tcl
clock_report $reports/route_clock_global.txt [dict create ss [lindex $::env(ADDITIONAL_LIBS) end] \
  ff [lindex $::env(ADDITIONAL_FAST_LIBS) end]]

# a call that stalls leaves its wires, and the next one goes on from them
proc route_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file r]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $markers
}

# nets named by the router's violations
proc marked_nets {file} {
  set channel [open $file r]
  set names [lsort -unique [regexp -all -inline -line {net:[^ ]+} [read $channel]]]
  close $channel
  return [lmap name $names {string range $name 4 end}]
}

# a call that stalls on a few knots at the inner corner leaves them to the next one with the
# marked nets' wires taken up, so that they are routed again on their guides
for {set call 1} {$call <= 5} {incr call} {
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
  set markers [route_markers $reports/route_drc.rpt]
  puts "route: call $call, $markers router violations"
  if {$markers == 0} {
    break
  }
  if {$call >= 2} {
    set taken 0
    foreach name [marked_nets $reports/route_drc.rpt] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr taken
      }
    }
    puts "route: wires of $taken marked nets taken up"
  }
}

# Clock slew on the routed leaves, in the grade that asks for it. The 1351.68 MHz grade's east
# strips are fed from outside their regions, and a leaf there read 76.9 ps at SS and 61.2 ps at TT on
# the routed wires, over the 60 ps limit at TT. The tree repair on the routed wires lost 35.7 ps of
# setup for it, so a leaf whose registers see more than 70 ps at SS (about 56 ps at TT) takes the
# SLVT twin of its buffer, of the same footprint, and the routes stay as they are.
proc swap_slow_leaves {limit} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set block [ord::get_db_block]
  foreach pin [all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $limit} continue
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {[[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm [get_name [$pin port]]]
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|INV)\w*_ASAP7_75t_(L|R)$} $master]} {
      regsub {_(L|R)$} $master _SL twin
      $driver swapMaster [[ord::get_db] findMaster $twin]
      puts "route: [$driver getName] on [[$iterm getNet] getName] from $master to $twin, [format %.1f $slew] ps"
    }
  }
}
if {$markers == 0 && $::env(ROUTED_CLOCK_SLEW) > 0} {
  swap_slow_leaves $::env(ROUTED_CLOCK_SLEW)
}

# Partitions' clocks on the routed wires. The tree's evening on the global routes delays the top's
# registers to its latest branch, but not the partitions' pins by as much, and flat timing counts
# the port budgets from the registers of both levels. A buffer before a partition's clk pin moves
# its registers 35 to 44 ps later at SS and 17 to 22 ps at FF (part-clock-1), so a partition takes
# one while its registers arrive more than 20 ps before the top's mean at SS. The extraction is read
# back, since timing otherwise keeps the global routes' estimate.
if {$markers == 0} {
  source flow/top/partition_clock.tcl
  set um [$block getDbUnitsPerMicron]
  set report [open $reports/route_partition_clock.txt w]
  set delayed 0
  for {set round 1} {$round <= 3} {incr round} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $results/partition_clock.spef
    read_spef $results/partition_clock.spef
    set ss [partition_offsets ss [lindex $::env(ADDITIONAL_LIBS) end]]
    set ff [partition_offsets ff [lindex $::env(ADDITIONAL_FAST_LIBS) end]]
    set early {}
    dict for {name offset} $ss {
      puts $report [format "round %d %s %+.1f ps at SS, %+.1f ps at FF" $round $name $offset [dict get $ff $name]]
      if {$offset < -20} {
        lappend early $name
      }
    }
    if {[llength $early] == 0} {
      break
    }

    # each buffer stands just outside the partition at its pin, in the group of the region there
    global_route -start_incremental
    foreach name $early {
      set partition [$block findInst $name]
      set box [[$partition findITerm clk] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {[[$partition getBBox] yMax] + $um}]
      set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [list $name/clk] \
        -location [list [expr {double($x) / $um}] [expr {double($y) / $um}]] \
        -buffer_name partition_clock_delay -net_name partition_clock_delay]
      set inst [$block findInst [get_full_name $buffer]]
      [[$inst findITerm Y] getNet] setSigType CLOCK
      foreach region [$block getRegions] {
        set region_box [lindex [$region getBoundaries] 0]
        if {$x >= [$region_box xMin] && $x <= [$region_box xMax] && $y >= [$region_box yMin] && $y <= [$region_box yMax]} {
          [lindex [$region getGroups] 0] addInst $inst
        }
      }
      puts $report "round $round [$inst getName] before $name/clk"
      incr delayed
    }
    global_connect
    detailed_placement
    check_placement
    global_route -end_incremental
    for {set call 1} {$call <= 3} {incr call} {
      detailed_route -output_drc $reports/partition_clock_drc.rpt
      set markers [route_markers $reports/partition_clock_drc.rpt]
      if {$markers == 0} {
        break
      }
    }
    if {$markers > 0} {
      error "the partitions' clock buffers left $markers router violations"
    }
  }
  close $report
  puts "route: $delayed buffers before the partitions' clock pins"
}

# Repair on extracted parasitics at both corners, which routes each round again. The constraints
# are read again on the routed wires first, so that the port budgets count from the mean register
# arrival on them, as in the final views. Read on the placement's estimate, they left release 2.2's
# top 8.1 ps of hold at FF where the final views gave 0.7 ps, at the sample ports' FIFO registers.
if {$markers == 0} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $results/routed.spef
  read_spef $results/routed.spef
  source flow/common/read_sdc.tcl
  read_spef $results/routed.spef
  repair_routed_timing -setup_margin 5 -hold_margin $routed_hold_margin \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
  detailed_route -check_only -output_drc $reports/route_drc.rpt
  set markers [route_markers $reports/route_drc.rpt]
  puts "route: after repair on extracted parasitics, $markers router violations"
  if {$::env(ROUTED_CLOCK_SLEW) > 0} {
    swap_slow_leaves $::env(ROUTED_CLOCK_SLEW)
  }
}

set timing $reports/route_timing.txt
report_checks -path_delay max -corner ss -format slack_only > $timing
report_checks -path_delay min -corner ss -format slack_only >> $timing
report_checks -path_delay max -corner ff -format slack_only >> $timing
report_checks -path_delay min -corner ff -format slack_only >> $timing
report_tns -digits 1 >> $timing
report_checks -path_delay max -corner ss -group_path_count 3 -digits 1 >> $timing
report_checks -path_delay min -corner ff -group_path_count 3 -digits 1 >> $timing

write_db $results/pvpu_top.odb
write_def $results/pvpu_top.def
if {$markers > 0} {
  error "$markers router violations remain, listed in $reports/route_drc.rpt"
}
