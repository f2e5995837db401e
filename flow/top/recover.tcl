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
source flow/common/vt_recover.tcl
vt_recover $recover_setup_margin $recover_hold_margin

# Slew is repaired again on the extraction, 10% inside the limit as at the routing stage, with
# test_mode freed, and the changed nets are routed again. A buffer on the test_mode net drove 40 fF
# of wire over the partitions and read 416 ps at sign-off, which the constant hid here. Margins of
# 15 and 25% changed 40 and 126 nets, moved the clock and port paths around them, and at 25% the
# router left 708 violations.
set_routing_layers -signal M2-M7 -clock M5-M7
global_route -start_incremental
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports test_mode]
detailed_placement
global_route -end_incremental
for {set call 1} {$call <= 3} {incr call} {
  detailed_route -output_drc $reports/recover_drc.rpt
  set channel [open $reports/recover_drc.rpt r]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
  puts "recovery: router call $call after the slew repair, $markers router violations"
  if {$markers == 0} {
    break
  }
}
if {$markers > 0} {
  error "the slew repair left $markers router violations"
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/routed.spef
read_spef $results/routed.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $results/pvpu_top.odb
write_def $results/pvpu_top.def
