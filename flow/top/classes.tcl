set stage $::env(STAGE)

# the stage's database
source flow/top/corners.tcl
read_db $::env(STAGE_DB)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5
if {$stage eq "place"} {
  source flow/common/read_sdc.tcl
} else {
  source flow/top/built_sdc.tcl
}
set_case_analysis 0 [get_ports scan_en]

switch $stage {
  place {
    estimate_parasitics -placement
  }
  cts {
    estimate_parasitics -placement
  }
  groute {
    # the clock tree stage's database is routed again in this session, so the routing stage's own
    # database is never needed here
    set_routing_layers -signal M2-M7 -clock M5-M7
    source flow/top/notch_obstruction.tcl
    set_signoff_parts -noise_cures 0
    check_routability -report_file $::env(REPORTS_DIR)/groute_crowded.rpt
    global_route -congestion_report_file $::env(REPORTS_DIR)/groute_congestion.rpt -verbose
    estimate_parasitics -global_routing
    write_db $::env(REPORTS_DIR)/groute.odb
  }
  default {
    error "classes: no stage $stage"
  }
}

report_checks -path_delay max -corner ss -format slack_only
report_checks -path_delay min -corner ff -format slack_only
report_checks -path_delay max -corner ss -group_path_count 7000 -endpoint_path_count 1 -format summary -digits 1 \
  > $::env(REPORT_FILE)
