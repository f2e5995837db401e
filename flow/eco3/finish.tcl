set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)

read_db $::env(ROUTED_DB)

# the released fill stays as it is: a metal-only change places nothing
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $results/$design.odb
write_def $results/$design.def
write_verilog $results/$design.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/$design.spef
