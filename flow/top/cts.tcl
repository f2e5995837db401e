set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

source flow/top/corners.tcl
read_db $::env(START_ODB)
source flow/common/read_sdc.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal M2-M7 -clock M5-M7

# clock wires are estimated on M5, where the trunks run, in place of the platform's clock value
# of 51 ohm/um, which is for M2 and M3
set_wire_rc -clock -layer M5

# coefficient macros
# the tree builder would give the macros a tree of their own beside the partitions, clocked far
# from the hub's registers. each macro's clock runs behind a clock gate of its own, whose clock pin
# leaves the clock before the tree is built and hangs on a leaf of the register tree afterwards
set block [ord::get_db_block]
set coefficient_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "[$inst getName]/clk is not driven by a clock gate"
    }
    # The macro's clock pin loads the gate with 25 fF, which gave an ICGx1 a slew of 382 ps. An
    # RVT ICGx4 left 61.4 ps at TT in the 1351.68 MHz grade, over the 60 ps limit, so the grade that
    # may use SLVT takes its SLVT twin, of the same footprint.
    $gate swapMaster [[ord::get_db] findMaster $::env(MACRO_CLOCK_GATE)]
    [$gate findITerm CLK] disconnect
    lappend coefficient_macros [list $inst $gate]
  }
}

# trees of clk and pclk
# the partitions' clk pins are sinks whose own insertion delay, from their timing views, is
# balanced against the top's registers, so the top's leaves at a partition pin arrive earlier by it.
# the builder keeps back about 40 ps for routing and, held to 20 ps, once left the east strips
# 56 ps late; it builds to 40 ps and the tree is then evened out to 20 ps
# the east strips' leaves once reached 79 ps of slew at SS and 63 ps at TT, over the 60 ps limit
# at TT, so the leaves are held to 60 ps at SS as well
clock_tree_synthesis -max_skew 40 -max_sink_slew 60 -apply_ndr half
repair_clock_tree -max_skew 20 -max_slew 60 -no_timing -judge_by skew

# a leaf net of the clk tree that no clock gate lies above
proc ungated_leaf {net} {
  set seen 0
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [incr seen] > 64} {
      return 0
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return 0
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}
}

foreach entry $coefficient_macros {
  lassign $entry macro gate
  set pin [[$macro findITerm clk] getBBox]
  set pin_x [$pin xMin]
  set pin_y [$pin yMin]
  set best ""
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {[[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm CLK] getNet]
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      if {![ungated_leaf $net]} continue
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of the clk tree for [$macro getName]"
  }

  # the gate stands beside the macro on the leaf's own parent net, so the macro's clock passes as
  # many cells as the registers' and its slew stays that of a leaf
  set leaf_buffer [[$best getFirstOutput] getInst]
  foreach iterm [$leaf_buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set parent [$iterm getNet]
    }
  }
  [$gate findITerm CLK] connect $parent

  # The gate takes the last free sites of the pin's row west of the macro and is held there. Left
  # to legalization it once moved 35 um away, and the macro's clock reached 64.5 ps of slew at TT.
  set row ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box yMin] <= $pin_y && $pin_y < [$box yMax] && [$box xMax] <= $pin_x} {
      if {$row eq "" || [$box xMax] > [[$row getBBox] xMax]} {
        set row $candidate
      }
    }
  }
  if {$row eq ""} {
    error "no row west of [$macro getName]/clk"
  }
  set row_box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set gate_width [[$gate getMaster] getWidth]
  set x [expr {[$row_box xMin] + ([$row_box xMax] - [$row_box xMin] - $gate_width) / $site_width * $site_width}]
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" || [$inst isFixed]} {
      set box [$inst getBBox]
      if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin] && [$box xMax] > [$row_box xMax] - 40 * $site_width} {
        lappend fixed [list [$box xMin] [$box xMax]]
      }
    }
  }
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $fixed {
      lassign $span left right
      if {$x < $right && $x + $gate_width > $left} {
        set x [expr {[$row_box xMin] + ($left - $gate_width - [$row_box xMin]) / $site_width * $site_width}]
        set moved 1
      }
    }
  }
  $gate setOrient [$row getOrient]
  $gate setLocation $x [$row_box yMin]
  $gate setPlacementStatus FIRM
  puts "clock: [$macro getName] on [$parent getName] by its clock gate, as the leaf [$best getName], gate at [$gate getLocation]"
}

# Lockup latches. A latch opens half a cycle after its own clock, and must pass the bit on to its
# partition within the next half cycle, whose registers the top's tree sets about 10 ps early at SS.
# On a leaf 30 ps after the registers' mean, a latch left -24.6 ps into u_part2. In the grade that
# asks for it (LOCKUP_CLOCK_EARLY) each latch takes its leaf or the leaf's parent net, one buffer
# earlier, whichever leaves more setup slack on the worse of the paths into and out of it, with no
# time borrowed (r31-lockup-1).
proc lockup_slack {latch} {
  set worst inf
  foreach side [list [list -to $latch/D] [list -through $latch/Q]] {
    with_output_to_variable text {
      report_checks -path_delay max -corner ss {*}$side -format slack_only -digits 2
    }
    foreach {- slack} [regexp -all -inline -line {^\S.*\s(-?[0-9]+\.[0-9]+)$} $text] {
      set worst [expr {min($worst, $slack)}]
    }
  }
  with_output_to_variable text {
    report_checks -path_delay max -corner ss -to $latch/D -digits 2
  }
  if {[regexp {([-0-9.]+)\s+[-0-9.]+\s+time borrowed from endpoint} $text -> borrowed] && $borrowed > 0} {
    set worst [expr {min($worst, 0.0)}]
  }
  return $worst
}
if {$::env(LOCKUP_CLOCK_EARLY)} {
  # the grade's fastest latch, since an RVT latch took 81 ps from its clock to the partition's pin
  foreach inst [$block getInsts] {
    if {[regexp {^scan_lockup_\d+_\d+$} [$inst getName]]} {
      $inst swapMaster [[ord::get_db] findMaster $::env(LOCKUP_LATCH)]
    }
  }
  set ::clock_tree_built 1
  source flow/common/read_sdc.tcl
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  foreach inst [$block getInsts] {
    if {![regexp {^scan_lockup_\d+_\d+$} [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    foreach iterm [[[$leaf getFirstOutput] getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set parent [$iterm getNet]
      }
    }
    set on_leaf [lockup_slack [$inst getName]]
    $clock_pin connect $parent
    estimate_parasitics -placement
    set on_parent [lockup_slack [$inst getName]]
    if {$on_parent <= $on_leaf} {
      $clock_pin connect $leaf
      estimate_parasitics -placement
    }
    puts [format "clock: %s on %s, %.1f ps on its leaf, %.1f ps on the parent" [$inst getName] \
      [[$clock_pin getNet] getName] $on_leaf $on_parent]
  }
}

# constraints again on the built tree, so the port delays count from the mean register arrival
set ::clock_tree_built 1
source flow/common/read_sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair at both corners
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin $hold_margin
source flow/top/port_buffers.tcl
restore_port_buffers BUFx2_ASAP7_75t_R
detailed_placement
check_placement

# tree and timing at both corners
estimate_parasitics -placement
source flow/top/clock_report.tcl
clock_report $reports/cts_clock.txt [dict create ss [lindex $::env(ADDITIONAL_LIBS) end] \
  ff [lindex $::env(ADDITIONAL_FAST_LIBS) end]]
report_clock_skew > $reports/cts_skew.txt
report_clock_latency >> $reports/cts_skew.txt
set timing $reports/cts_timing.txt
report_checks -path_delay max -corner ss -format slack_only > $timing
report_checks -path_delay min -corner ss -format slack_only >> $timing
report_checks -path_delay max -corner ff -format slack_only >> $timing
report_checks -path_delay min -corner ff -format slack_only >> $timing
report_tns -digits 1 >> $timing
report_checks -path_delay max -corner ss -group_path_count 3 -digits 1 >> $timing
report_checks -path_delay min -corner ff -group_path_count 3 -digits 1 >> $timing

write_db $results/pvpu_top.odb
write_def $results/pvpu_top.def
