set design $::env(DESIGN_NAME)
set corner $::env(CORNER)

foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed partition is modelled with its tree and extracted parasitics, which are read again after
# the constraints because a load that these set is timed wrongly until then. A placed one has
# ideal clocks and estimated wires.
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
  set ::clock_tree_built 1
  source flow/common/read_sdc.tcl
  read_spef $::env(SPEF_FILE)
} else {
  source flow/common/read_sdc.tcl
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(RESULTS_DIR)/${design}_$corner.lib
