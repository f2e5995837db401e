# arrival and setup slack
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

set out [open $::env(SLACK_FILE) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [string match {*FILL*} [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set arrival [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {$arrival eq "" || ($fall ne "" && $fall > $arrival)} {
      set arrival $fall
    }
    set slack [get_property $pin slack_max]
    if {$arrival eq "" || $slack eq ""} {
      continue
    }
    puts $out "[string map {\\ ""} [$inst getName]] [get_property $pin lib_pin_name] [format %.1f $arrival] [format %.1f $slack]"
    incr count
  }
}
close $out
puts "slack: $count pins"
