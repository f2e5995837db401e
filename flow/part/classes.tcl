source flow/part/settings.tcl
source flow/part/route_settings.tcl
set stage $::env(STAGE)

# the stage's database at SS
define_corners ss
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner ss $lib
}
read_db $::env(STAGE_DB)
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
source flow/common/read_sdc.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}
report_worst_slack -max -digits 1
report_checks -path_delay max -group_path_count 7000 -endpoint_path_count 1 -format summary -digits 1 \
  > $::env(REPORT_FILE)
