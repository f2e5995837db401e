set reports $::env(REPORTS_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)

# one mode and one corner a session, on the extracted parasitics
define_corners $corner
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner $corner $lib
}
read_db $::env(FINAL_ODB)
read_spef $::env(SPEF_FILE)
source flow/common/read_sdc.tcl
set_propagated_clock [all_clocks]
report_worst_slack -max > /dev/null
set ::clock_tree_built 1
source flow/common/read_sdc.tcl
set_propagated_clock [all_clocks]

proc figure {args} {
  with_output_to_variable text {
    {*}$args -digits 1
  }
  lindex $text end
}

set file $reports/timing_${mode}_$corner.txt
set report [open $file w]
close $report
report_worst_slack -max -digits 1 >> $file
report_tns -digits 1 >> $file
report_worst_slack -min -digits 1 >> $file
report_checks -path_delay max -group_path_count 3 -digits 1 >> $file
report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

# slew at every clock pin of a register or macro
set worst_slew 0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
source flow/common/edge_slack.tcl
lassign [edge_slack] edge_slack edge_pin latch_slack latch_borrow

source flow/top/clock_report.tcl
clock_report $reports/clock_${mode}_$corner.txt [dict create $corner [lindex $::env(ADDITIONAL_LIBS) end]]
set summary [open $reports/summary_${mode}_$corner.txt w]
puts $summary [format "%s %s setup %s tns %s hold %s hold_tns %s clock_slew %.1f at %s edge_setup %.1f at %s latch_setup %s latch_borrow %.1f" \
  $mode $corner [figure report_worst_slack -max] [figure report_tns -max] [figure report_worst_slack -min] \
  [figure report_tns -min] $worst_slew $worst_pin $edge_slack $edge_pin \
  [expr {$latch_slack eq "" ? "none" : [format %.1f $latch_slack]}] $latch_borrow]
close $summary
