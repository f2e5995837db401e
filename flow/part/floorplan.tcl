source flow/part/settings.tcl
set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design
source flow/common/read_sdc.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# spares count as cells from the start
source flow/common/spares.tcl

# core size: cells with their scan flip-flops, spares, taps and macros at the starting utilization
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $macro_master} {
    lappend macros $inst
  } elseif {[regexp {^DFFHQNx(\d)_ASAP7_75t_([LR])$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set macro_master_db [$db findMaster $macro_master]
set macro_width [expr {double([$macro_master_db getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master_db getHeight]) / $dbu}]

# The taps depend on the outline, so the core is laid out once without them and once more with
# the tap area that the first layout needed.
proc lay_out_core {area} {
  global core_utilization core_aspect core_width core_height core_margin macro_width macro_y macros tap_distance \
    macro_halo macro_row_gap dbu
  set core_area [expr {$area / $core_utilization}]
  set core_width [expr {ceil(sqrt($core_area / $core_aspect) / 0.432) * 0.432}]
  set core_height [expr {ceil(($core_area / $core_width + 2 * $core_margin) / 2.16) * 2.16}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      odb::dbInst_destroy $inst
    }
  }
  # one empty row at the north and south edges keeps the boundary rails inside the outline
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $core_width $core_height] \
    -core_area [list 0 $core_margin $core_width [expr {$core_height - $core_margin}]]
  source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

  # register-file macros in the upper third, two pairs facing their pin channels; the row sits
  # on a grid of 2.16 um, where cell rows and the M4 tracks of the macro pins both fall
  set macro_y [expr {floor($core_height * 2 / 3 / 2.16) * 2.16}]
  set macro_x [dict create \
    b0_h0 [list 0 MY] \
    b1_h0 [list [expr {$core_width / 2 - $macro_width}] R0] \
    b0_h1 [list [expr {$core_width / 2}] MY] \
    b1_h1 [list [expr {$core_width - $macro_width}] R0]]
  foreach inst $macros {
    if {![regexp {rf_(b[01]_h[01])} [$inst getName] -> key]} {
      error "register-file macro [$inst getName] has no bank and half in its name"
    }
    lassign [dict get $macro_x $key] x orient
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation $orient
    $inst setPlacementStatus FIRM
  }

  # Taps and row ends, with a keep-out along the macros' pin edges. One row above and below each
  # macro stays empty, since the rail on its boundary would lie on the macro's obstruction.
  tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_row_gap

  set tap_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $tap_area
}

set tap_area 0.0
set outline {}
for {set pass 0} {$pass < 4} {incr pass} {
  set tap_area [lay_out_core [expr {$cell_area + $tap_area}]]
  if {[list $core_width $core_height] eq $outline} {
    break
  }
  set outline [list $core_width $core_height]
}
puts [format "core %.3f x %.3f um from %.1f um2 of cells, spares and macros and %.1f um2 of taps" \
  $core_width $core_height $cell_area $tap_area]
puts [format "macros at y %.3f, pin channels %.3f um wide" $macro_y [expr {$core_width / 2 - 2 * $macro_width}]]

source flow/part/pdn.tcl
source flow/part/pins.tcl
source flow/common/scan_swap.tcl

report_design_area > $reports/floorplan_area.txt
write_db $results/$design.odb
write_def $results/$design.def
