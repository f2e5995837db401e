set results $::env(RESULTS_DIR)

foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(START_ODB)
report_design_area

# every gap in the rows is filled, decap first, in both thresholds, since a filler must match the
# implant of the cells beside it; the empty rows of the upper quadrant take most of it, and the
# rectangle's blockages over its lower band go first, so that fill reaches there too
set fill_cells {}
foreach vt $::env(CELL_VT) {
  foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${kind}_ASAP7_75t_$vt
  }
}
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement $fill_cells
global_connect
check_placement

# the fill must leave the route clean
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/finish_drc.rpt
set channel [open $::env(REPORTS_DIR)/finish_drc.rpt r]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "finish: $markers router violations after fill"
if {$markers > 0} {
  error "fill left $markers router violations"
}

# nothing of the top in the notch: no cell and no supply shape; signal wires are kept out by the
# route stage's obstructions, which the router's check above holds them to
set block [ord::get_db_block]
set die [$block getDieArea]
set notch_x [$die xMax]
set notch_y [$die yMax]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x > [$die xMin] && $x < [$die xMax]} {
    set notch_x $x
  }
  if {$y > [$die yMin] && $y < [$die yMax]} {
    set notch_y $y
  }
}
set intruders {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
    lappend intruders [$inst getName]
  }
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
        lappend intruders "$net shape at [$box xMin] [$box yMin]"
      }
    }
  }
}
puts "finish: [llength $intruders] objects in the notch"
if {[llength $intruders]} {
  error "in the notch: [lrange $intruders 0 9]"
}

# the database and the DEF go out before extraction, which drops the router's patches
write_db $results/pvpu_top.odb
write_def $results/pvpu_top.def
write_verilog $results/pvpu_top.v

# parasitics of the routed metal, one set for every corner, since the kit has one
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/pvpu_top.spef
