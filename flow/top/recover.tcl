set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

source flow/top/corners.tcl
read_db $::env(START_ODB)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
source flow/top/built_sdc.tcl

# Timing on the routed wires' own extraction. The constraints are read again on it, so that the port
# budgets count from the register nearest the mean arrival on these wires.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/routed.spef
read_spef $results/routed.spef
source flow/common/read_sdc.tcl
read_spef $results/routed.spef
report_worst_slack -max -digits 1 > $reports/recover_before.txt
report_worst_slack -min -digits 1 >> $reports/recover_before.txt

# Thresholds only, as in the partition. Sizes are not recovered: on release 3.0's top a trial saved
# 0.6% of the top's power, and on this grade's later layout its routing left 15 markers (r31-recovery-1).
# test_mode is held by case analysis in the flow's constraints, which leaves its nets with no slew,
# so the recovery's slew check would pass every cell on them. It is freed while thresholds are
# recovered and slew is checked.
source flow/common/vt_recover.tcl
unset_case_analysis [get_ports test_mode]
vt_recover $recover_setup_margin $recover_hold_margin

# Slew. A net that crosses a strip runs from a channel on one side to a channel on the other, since
# the strips are regions of their own cells and no repeater of the top may stand there. One such
# test_mode net, 67 um across the strip above u_part2, read 416 ps at sign-off against the 320 ps
# limit. A repair of slew by the tool put its buffers at the drivers, in the channels, and their new
# wires read up to 367 ps (r31-recovery-1). Each net over the limit on this extraction gets one
# buffer half way from its driver to its farthest load, in the band of the strips and inside the
# strip's region, and the changed nets are routed again.
proc slow_nets {} {
  with_output_to_variable text {
    report_check_types -max_slew -violators -digits 1
  }
  set nets {}
  foreach {- pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $text] {
    set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    if {$net ni $nets} {
      lappend nets $net
    }
  }
  return $nets
}
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set band [lindex [[$block findRegion strip0] getBoundaries] 0]
set split 0
set slow [slow_nets]
if {[llength $slow] > 0} {
  set_routing_layers -signal M2-M7 -clock M5-M7
  global_route -start_incremental
  foreach name $slow {
    set net [$block findNet $name]
    lassign [[$net getFirstOutput] getAvgXY] - driver_x driver_y
    set far -1
    set load_pins {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend load_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lassign [$iterm getAvgXY] - x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance > $far} {
        set far $distance
        set load_x $x
        set load_y $y
      }
    }
    if {$far < 0 || [llength [$net getBTerms]] > 0} {
      puts "recovery: $name is left, with no load inside the top"
      continue
    }
    set x [expr {($driver_x + $load_x) / 2}]
    set y [expr {max([$band yMin] + $um, min([$band yMax] - 2 * $um, ($driver_y + $load_y) / 2))}]
    set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $load_pins \
      -location [list [expr {double($x) / $um}] [expr {double($y) / $um}]] -buffer_name slew_split -net_name slew_split]
    set inst [$block findInst [get_full_name $buffer]]
    foreach region [$block getRegions] {
      set box [lindex [$region getBoundaries] 0]
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
        puts "recovery: [$inst getName] on $name, [format %.1f [expr {double($far) / $um}]] um to its farthest load, in [$region getName]"
      }
    }
    incr split
  }
  global_connect
  detailed_placement
  check_placement
  global_route -end_incremental
  for {set call 1} {$call <= 3} {incr call} {
    detailed_route -output_drc $reports/recover_drc.rpt
    set channel [open $reports/recover_drc.rpt r]
    set markers [regexp -all -line {^violation type} [read $channel]]
    close $channel
    puts "recovery: router call $call after the split, $markers router violations"
    if {$markers == 0} {
      break
    }
  }
  if {$markers > 0} {
    error "the split of slow nets left $markers router violations"
  }
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $results/routed.spef
  read_spef $results/routed.spef
}
puts "recovery: $split nets split, [llength [slow_nets]] nets over the slew limit at SS afterwards"
report_check_types -max_slew -max_capacitance -violators -digits 1
set_case_analysis 0 [get_ports test_mode]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $results/pvpu_top.odb
write_def $results/pvpu_top.def
