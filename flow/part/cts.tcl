source flow/part/settings.tcl
source flow/part/route_settings.tcl
set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# slow and fast corners together, the macros' typical view in both
define_corners ss ff
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner ss $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner ff $lib
}
read_db $::env(PLACED_DB)
source flow/common/read_sdc.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-$route_layer_top -clock M2-$route_layer_top

# The platform estimates clock wires at 51 ohm/um. The tree's long wires are routed on M5, which
# has 19 ohm/um.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# The tree builder would give the macros a tree of their own, clocked well before the registers.
# Each macro clock pin runs behind a clock gate of its own, so the gates' clock pins are taken off
# the clock net here and hung on the register tree after it is built, one buffer for each macro.
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  foreach pin $macro_clock_pin_names {
    set gate [[[[$inst findITerm $pin] getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "clock tree: [$inst getName]/$pin is not driven by a clock gate"
    }
    if {[[$gate getMaster] getName] ne $macro_clock_gate} {
      $gate swapMaster [[ord::get_db] findMaster $macro_clock_gate]
    }
    set iterm [$gate findITerm CLK]
    lappend macro_clock_pins [list $inst $iterm]
    $iterm disconnect
  }
}

# The 1351.68 MHz grade builds its tree without the data paths (CLOCK_TREE_OPTIONS). At 739.8 ps the
# builder padded branches for paths that the repair below closes anyway, which cost a level of the
# tree and 14 ps of insertion delay at SS (r31-tree-1). Its leaf clusters span 50 um
# (CLOCK_CLUSTER_DIAMETER). At 30 and 40 um a quarter or more of the leaf clusters held 15 sinks or
# fewer, at a slew well under the aim, and the tree kept seven levels.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) \
  {*}$::env(CLOCK_TREE_OPTIONS)

# Leaf nets that reach the clock port through buffers and inverters alone, not through a gate
set clock_port_net [[$block findBTerm clk] getNet]
proc reaches_clock_port {net} {
  global clock_port_net
  while {$net ne $clock_port_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      return 0
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 1
}

set free_leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $free_leaves $net]} {
    continue
  }
  if {[reaches_clock_port $net]} {
    dict set free_leaves $net [lmap iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lrange [$iterm getAvgXY] 1 2
      } else {
        continue
      }
    }]
  }
}

# Each macro gets a buffer of its own beside its clock pins. The macro's two clock pins would load
# a shared leaf with about as much as 80 register clock pins.
set macro_insts [lsort -unique [lmap entry $macro_clock_pins {lindex $entry 0}]]
set dbu [$block getDbUnitsPerMicron]
set macro_buffers {}
foreach inst $macro_insts {
  set pins [lmap entry $macro_clock_pins {
    if {[lindex $entry 0] ne $inst} {
      continue
    }
    lindex $entry 1
  }]
  lassign [lrange [[lindex $pins 0] getAvgXY] 1 2] x y
  set best NULL
  set best_distance inf
  dict for {net points} $free_leaves {
    foreach point $points {
      lassign $point px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    error "clock tree: no register leaf reaches the clock port beside [$inst getName]"
  }
  foreach iterm $pins {
    $iterm connect $best
  }
  regsub -all {[^A-Za-z0-9]+} [$inst getName] _ suffix
  set buffer [insert_buffer -buffer_cell $clock_macro_buffer \
    -load_pins [lmap iterm $pins {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clock_$suffix -net_name clknet_$suffix]
  dict set macro_buffers [$inst getName] [list [$block findInst [get_full_name $buffer]] $best]
}
detailed_placement

# port budgets follow the tree from here on
set ::clock_tree_built 1
source flow/common/read_sdc.tcl
estimate_parasitics -placement

# The macro's buffer is driven from the level of the register tree that brings the macro's clock
# pin nearest to its aim at the slow corner, counted from the mean arrival of the registers.
proc arrival_ss {pin} {
  with_output_to_variable text {
    report_arrival -scene ss -digits 3 [get_pins $pin]
  }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising arrival of clk at $pin"
  }
  return [expr {($early + $late) / 2}]
}
set mean [mean_clock_arrival clk ss]
dict for {name entry} $macro_buffers {
  lassign $entry buffer net
  set input [$buffer findITerm A]
  set best_net $net
  set best_offset inf
  while {$net ne "NULL" && $net ne $clock_port_net} {
    $input connect $net
    estimate_parasitics -placement
    set offset [expr {[arrival_ss $name/[lindex $macro_clock_pin_names 0]] - $mean}]
    if {abs($offset - $macro_clock_offset) < abs($best_offset - $macro_clock_offset)} {
      set best_net $net
      set best_offset $offset
    }
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  $input connect $best_net
  puts [format "macro clock %s from %s, %+.1f ps from the mean arrival at ss" $name [$best_net getName] $best_offset]
}
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/cts_skew_before_repair.txt

# The port budgets count from the register nearest the mean clock arrival, which the constraints
# above picked before the new clock nets had wires. On the routed tree that register came 8 to 11 ps
# later at FF than the one that sign-off picks, so port hold paths looked that much better than at
# sign-off. BUDGETS_ON_WIRES reads them again on the estimated wires; the 1228.8 MHz grade keeps
# its released layout without it.
if {$::env(BUDGETS_ON_WIRES)} {
  source flow/common/read_sdc.tcl
  estimate_parasitics -placement
}

# setup and hold at both corners, with hold margin for the flat timing of the cluster
repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
foreach corner {ss ff} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {fanout cap slew} -digits 1 \
    > $reports/cts_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -fields {fanout cap slew} -digits 1 \
    > $reports/cts_hold_$corner.txt
}
report_clock_skew -digits 1
report_clock_latency -digits 1
report_clock_skew -digits 1 > $reports/cts_skew.txt
report_clock_latency -digits 1 > $reports/cts_latency.txt
foreach corner {ss ff} {
  puts [format "mean clock arrival %s %.1f" $corner [mean_clock_arrival clk $corner]]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

write_db $results/$design.odb
write_def $results/$design.def
