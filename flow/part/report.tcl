set reports $::env(REPORTS_DIR)
set mode $::env(MODE)

define_corners ss ff
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner ss $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner ff $lib
}
read_db $::env(FINAL_DB)

# The parasitics are read again after the constraints, since a load that these set is timed
# wrongly until then.
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
source flow/common/read_sdc.tcl
read_spef $::env(SPEF_FILE)

foreach corner {ss ff} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {fanout cap slew} -digits 1 \
    > $reports/${mode}_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -fields {fanout cap slew} -digits 1 \
    > $reports/${mode}_hold_$corner.txt
  foreach {kind check} {setup max hold min} {
    with_output_to_variable text {
      report_checks -path_delay $check -scenes $corner -format slack_only -digits 1
    }
    if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> slack]} {
      error "no $kind slack at $corner in $mode"
    }
    puts "$mode $corner $kind worst slack $slack"
  }
  puts [format "%s %s mean clock arrival %.1f" $mode $corner [mean_clock_arrival clk $corner]]
}
report_tns -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1 > $reports/${mode}_skew.txt
report_clock_latency -digits 1 > $reports/${mode}_latency.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/${mode}_electrical.txt
