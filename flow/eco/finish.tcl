set results $::env(RESULTS_DIR)

read_db $::env(ROUTED_DB)

# the released fill stays: a metal-only change places nothing
check_placement -verbose
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/finish_drc.rpt
set channel [open $::env(REPORTS_DIR)/finish_drc.rpt r]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "finish: $markers router violations"
if {$markers > 0} {
  error "the change left $markers router violations"
}

# the database and the DEF go out before extraction, which drops the router's patches
write_db $results/pvpu_top.odb
write_def $results/pvpu_top.def
write_verilog $results/pvpu_top.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/pvpu_top.spef
