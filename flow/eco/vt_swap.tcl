set results $::env(RESULTS_DIR)
set margin 15.0

define_corners ss ff
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner ss $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner ff $lib
}
read_db $::env(ROUTED_DB)
read_lef $::env(SLVT_LEF)
set block [ord::get_db_block]
set db [ord::get_db]

proc worst {check} {
  with_output_to_variable text {
    report_worst_slack -$check -digits 1
  }
  if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> slack]} {
    error "no worst $check slack"
  }
  return $slack
}

# timing on the routed wires, in the functional mode. the parasitics are read again after the
# constraints, as in the partition's own report
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/routed.spef
read_spef $results/routed.spef
set ::env(SDC_FILE) flow/sdc/pvpu_part_func.sdc
set ::clock_tree_built 1
source flow/common/read_sdc.tcl
read_spef $results/routed.spef
puts "before: setup [worst max] hold [worst min]"

# cells on failing setup paths take the SLVT flavour of their master, which has the same footprint,
# so no cell moves and no wire changes. Registers and clock cells keep theirs
set swapped 0
set original {}
for {set round 1} {$round <= 8} {incr round} {
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 400 -endpoint_path_count 1 \
    -slack_max $margin]
  set round_swaps 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[catch {get_full_name [get_cells -of_objects $pin]} name]} continue
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} continue
      if {[[$inst getMaster] isSequential] || [regexp {^(ICG|DHL|DLL|SDF|DFF)} $base]} continue
      set faster [$db findMaster ${base}_ASAP7_75t_SL]
      if {$faster eq "NULL"} continue
      dict set original [$inst getName] $master
      $inst swapMaster $faster
      incr round_swaps
    }
  }
  incr swapped $round_swaps
  set setup [worst max]
  puts "round $round: $round_swaps cells swapped, setup $setup"
  if {$round_swaps == 0 || $setup >= $margin} {
    break
  }
}
# a swapped cell on a path whose hold margin fell below the flow's own goes back, since the
# faster flavour speeds up the short paths through it as well
set hold_margin 8.0
set restored 0
foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 400 -endpoint_path_count 1 \
  -slack_max $hold_margin] {
  foreach point [get_property $path points] {
    if {[catch {get_full_name [get_cells -of_objects [get_property $point pin]]} name]} continue
    if {![dict exists $original $name]} continue
    [$block findInst $name] swapMaster [$db findMaster [dict get $original $name]]
    dict unset original $name
    incr restored
  }
}
puts "hold: $restored cells back to their own flavour"
set swapped [dict size $original]
puts "vt_swap: $swapped cells to SLVT, setup [worst max] hold [worst min]"
report_tns -digits 1
report_checks -path_delay max -scenes ss -digits 1
report_checks -path_delay min -scenes ff -digits 1

write_db $results/pvpu_part.odb
