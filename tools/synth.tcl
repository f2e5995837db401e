set design $env(DESIGN_NAME)
set results $env(RESULTS_DIR)
set reports $env(REPORTS_DIR)
set_thread_count $env(NUM_CORES)

# libraries: the first sets the units, the macros come last
foreach lib [concat $env(LIB_FILES) $env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
set_dont_use $env(DONT_USE_CELLS)
read_lef $env(TECH_LEF)
foreach lef $env(SC_LEF) {
  read_lef $lef
}

# registers keep their names and polarity, so that the rtl check pairs them with the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {[info exists env(SYNTH_KEEP_MODULES)] && $env(SYNTH_KEEP_MODULES) ne ""} {
  set_keep_hierarchy {*}$env(SYNTH_KEEP_MODULES)
}

set rtl_options [list -top $design]
if {[info exists env(SYNTH_BLACKBOXES)]} {
  foreach module $env(SYNTH_BLACKBOXES) {
    lappend rtl_options -blackbox $module
  }
}
read_rtl {*}$rtl_options {*}$env(VERILOG_FILES)
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

# Port budgets count from the mean clock arrival at the registers, as in sign-off, so no
# estimated tree is taken off them here.
set_clock_latency 0 [all_clocks]

# clock gates stay as instantiated, also one that is always enabled
set gates [get_cells -hierarchical *_gate.u_cell]
if {[llength $gates]} {
  set_dont_touch $gates
}

# reset bypass cells stay as instantiated, so the raw reset leaves the functional cone
set bypass [get_cells -hierarchical *reset_sync.u_bypass_*]
if {[llength $bypass]} {
  set_dont_touch $bypass
}

synthesize -stages $results/stages
write_netlist $results/$design.v

report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_checks -path_count 20 -digits 1 > $reports/synth_paths.txt
report_estimate > $reports/synth_estimate.txt
