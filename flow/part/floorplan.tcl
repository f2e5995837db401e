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

# spares count as cells from the start, in blocks of about equal size
source flow/common/spares.tcl
set logic_cells 0
set lanes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr logic_cells
  if {[regexp $spare_anchor [$inst getName] -> lane] && $lane ni $lanes} {
    lappend lanes $lane
  }
}
if {![llength $lanes]} {
  error "spares: no cell matches $spare_anchor"
}
set spare_blocks {}
for {set row 0} {$row < $spare_field_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    lappend spare_blocks row${row}col$column
  }
}
foreach lane [lsort $lanes] {
  lappend spare_blocks lane$lane
}
for {set column 0} {$column < $spare_columns} {incr column} {
  lappend spare_blocks north$column
}
set spare_count [expr {round($spare_share * $logic_cells / [llength $spare_blocks])}]
foreach name $spare_blocks {
  make_spare_block $name $spare_count
}
report_spares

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

# Routing blockages at the pin channels' mouths, on every few tracks of each layer that the straps
# and their vias leave free and outside the keep-outs, so that the router leaves those tracks for a
# later change. Routes out of a channel cross its mouth, where release 1.1 found too few tracks.
set strap_spans {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      if {[$box xMax] - [$box xMin] < [$box yMax] - [$box yMin]} {
        lappend strap_spans [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set mouth_y [expr {round($macro_y * $dbu)}]
set band_y1 [expr {$mouth_y - round([lindex $mouth_band 0] * $dbu)}]
set band_y2 [expr {$mouth_y + round([lindex $mouth_band 1] * $dbu)}]
set pairs [lsort -integer -index 0 [lmap inst $macros {
  set box [$inst getBBox]
  list [$box xMin] [$box xMax]
}]]
foreach {west east} $pairs {
  set channel_x1 [expr {[lindex $west 1] + round($macro_halo * $dbu)}]
  set channel_x2 [expr {[lindex $east 0] - round($macro_halo * $dbu)}]
  set counts {}
  foreach layer_name $mouth_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set half [expr {[$layer getWidth] / 2}]
    set spacing [$layer getSpacing]
    set clear {}
    foreach x [[$block findTrackGrid $layer] getGridX] {
      if {$x - $half < $channel_x1 || $x + $half > $channel_x2} {
        continue
      }
      set free 1
      foreach span $strap_spans {
        if {$x + $half + $spacing > [lindex $span 0] && $x - $half - $spacing < [lindex $span 1]} {
          set free 0
        }
      }
      if {$free} {
        lappend clear $x
      }
    }
    set blocked 0
    for {set k [expr {$mouth_track_step / 2}]} {$k < [llength $clear]} {incr k $mouth_track_step} {
      set x [lindex $clear $k]
      odb::dbObstruction_create $block $layer [expr {$x - $half}] $band_y1 [expr {$x + $half}] $band_y2
      incr blocked
    }
    lappend counts "$layer_name $blocked of [llength $clear]"
  }
  puts [format "mouth x %.3f to %.3f: blocked %s tracks clear of the straps" \
    [expr {double($channel_x1) / $dbu}] [expr {double($channel_x2) / $dbu}] [join $counts ", "]]
}

source flow/common/scan_swap.tcl

report_design_area > $reports/floorplan_area.txt
write_db $results/$design.odb
write_def $results/$design.def
