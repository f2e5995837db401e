set corner ff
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

# sign-off's endpoints
set input [open $::env(ENDPOINTS_FILE)]
set output [open $::env(GAP_FILE) w]
foreach name [split [string trim [read $input]] \n] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "hold gap: no pin $name"
  }
  # in the SDC's unit, ps
  puts $output [format "%s\t%.2f" $name [get_property $pin slack_min]]
}
close $input
close $output
