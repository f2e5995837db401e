set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ROUTED_DEF)
global_connect
check_placement -verbose
write_db $results/$design.odb
