set design $::env(DESIGN_NAME)
set corner $::env(CORNER)

foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(PLACED_DB)
source flow/common/read_sdc.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(RESULTS_DIR)/${design}_$corner.lib
