source flow/part/route_settings.tcl
set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)

read_db $::env(ROUTED_DB)

# the partition's finish, with SLVT fill as well, since a gap beside an SLVT cell takes fill of
# its implant
foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  lappend fill_cells ${kind}_ASAP7_75t_SL
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# the database and DEF are written ahead of extraction, which drops the router's patches
write_db $results/$design.odb
write_def $results/$design.def
write_verilog $results/$design.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/$design.spef
