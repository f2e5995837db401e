source flow/part/route_settings.tcl
set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $::env(ROUTED_DB)

# every gap in the rows is filled, decap first
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $results/$design.odb
write_def $results/$design.def
write_verilog $results/$design.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/$design.spef
