# slew and load of the changed nets
define_corners ss
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner ss $lib
}
read_db $::env(FINAL_ODB)
read_spef $::env(SPEF_FILE)
source flow/common/read_sdc.tcl
set_propagated_clock [all_clocks]
report_worst_slack -max > /dev/null
set ::clock_tree_built 1
source flow/common/read_sdc.tcl
set_propagated_clock [all_clocks]

set channel [open $::env(NETS_FILE)]
set names [split [string trim [read $channel]] \n]
close $channel
set out [open $::env(REPORT_FILE) w]
foreach name $names {
  set worst 0.0
  set where ""
  foreach pin [get_pins -of_objects [get_nets $name]] {
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
        set where [get_full_name $pin]
      }
    }
  }
  puts $out "$name [format %.1f $worst] $where"
}
close $out
