source flow/part/settings.tcl
source flow/part/route_settings.tcl
set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

define_corners ss ff
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner ss $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner ff $lib
}
read_db $::env(ROUTED_DB)

# Timing on the routed wires' own extraction. The parasitics are read ahead of the constraints as
# well, so that the port budgets count from the register nearest the mean arrival on these wires.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/routed.spef
read_spef $results/routed.spef
set ::clock_tree_built 1
source flow/common/read_sdc.tcl
read_spef $results/routed.spef
report_worst_slack -max -digits 1 > $reports/recover_before.txt
report_worst_slack -min -digits 1 >> $reports/recover_before.txt

source flow/common/vt_recover.tcl
vt_recover $recover_setup_margin $recover_hold_margin
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $results/$design.odb
