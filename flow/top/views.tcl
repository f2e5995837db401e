foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(FINAL_ODB)
read_spef $::env(SPEF_FILE)

# the constraints are read twice, as for the top's own timing: first on ideal clocks, so that the
# timing graph's warnings on the partitions' models (tied window inputs, pins on one net) come
# outside the constraints' check, then with the port budgets counted from the built tree.
source flow/common/read_sdc.tcl
set_propagated_clock [all_clocks]
report_worst_slack -max
set ::clock_tree_built 1
source flow/common/read_sdc.tcl
set_propagated_clock [all_clocks]

# as for the partition's views, the parasitics are read again after the constraints, because a
# load that these set is timed wrongly until then
read_spef $::env(SPEF_FILE)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# a timing model of one corner, or the constraints with their port budgets resolved on the tree
if {[info exists ::env(MODEL_FILE)]} {
  write_timing_model -library_name pvpu_top_$::env(CORNER) -cell_name pvpu_top $::env(MODEL_FILE)
}
if {[info exists ::env(CONSTRAINTS_FILE)]} {
  write_sdc -no_timestamp $::env(CONSTRAINTS_FILE)
}
