# spare kinds
# a block of 15 takes one flip-flop and eleven kinds of gate, in this order, and gives its tie cell
# 30 inputs
set spare_kinds {SDFHx1 NAND2x2 NOR2x2 INVx2 AOI21x1 OAI21x1 AO21x2 OA21x2 AND2x2 OR2x2 BUFx2 XOR2x2
  NAND2x2 NOR2x2 INVx2 AOI21x1 OAI21x1}

# a block's tie cells and spares, every spare input but scan on the block's low tie
proc make_spare_block {name count} {
  global spare_kinds
  set block [ord::get_db_block]
  set db [ord::get_db]
  set clock [[$block findBTerm clk] getNet]
  set low [odb::dbNet_create $block "spare_low_$name"]
  set ties {}
  foreach kind {TIELOx1 TIEHIx1} {
    lappend ties [odb::dbInst_create $block [$db findMaster ${kind}_ASAP7_75t_R] "spare_${name}_${kind}_0"]
  }
  [[lindex $ties 0] findITerm L] connect $low

  set numbers {}
  for {set k 0} {$k < $count} {incr k} {
    set kind [lindex $spare_kinds [expr {$k % [llength $spare_kinds]}]]
    set number [expr {[dict exists $numbers $kind] ? [dict get $numbers $kind] : 0}]
    dict set numbers $kind [expr {$number + 1}]
    set spare [odb::dbInst_create $block [$db findMaster ${kind}_ASAP7_75t_R] "spare_${name}_${kind}_$number"]
    foreach iterm [$spare getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK"} {
        $iterm connect $clock
      } elseif {$pin ni {SE SI}} {
        $iterm connect $low
      }
    }

    # spare flip-flops stay free for the clock tree, and the scan chains take them
    if {![string match SDFH* $kind]} {
      $spare setDoNotTouch 1
    }
  }
  foreach tie $ties {
    $tie setDoNotTouch 1
  }
  $low setDoNotTouch 1
}

# spares by kind and block, found by their names: spare_<block>_<kind>_<n>
proc spare_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_(\w+?)_([A-Z][A-Z0-9]*x\d+)_(\d+)$} [$inst getName] -> name kind]} {
      lappend cells [list $inst $name $kind]
    }
  }
  return $cells
}

proc report_spares {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count {}
  set area {}
  set blocks {}
  foreach cell [spare_cells] {
    lassign $cell inst name kind
    set master [$inst getMaster]
    dict incr count $kind
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict set area $kind [expr {([dict exists $area $kind] ? [dict get $area $kind] : 0.0) + $cell_area}]
    dict incr blocks $name
  }
  set total_count 0
  set total_area 0.0
  foreach kind [lsort [dict keys $count]] {
    puts [format "spares: %-8s %4d cells %6.2f um2" $kind [dict get $count $kind] [dict get $area $kind]]
    incr total_count [dict get $count $kind]
    set total_area [expr {$total_area + [dict get $area $kind]}]
  }
  puts [format "spares: %d cells, ties included, %.2f um2 in %d blocks" $total_count $total_area [dict size $blocks]]
}

# Free sites of the rows: for each row height, its segments with orientation and site width, and
# the stretches that fixed cells, blocks, regions and spares already placed take.
proc spare_sites {} {
  global site_rows site_taken
  set block [ord::get_db_block]
  set site_rows {}
  set site_taken {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend site_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      lappend obstacles [$inst getBBox]
    }
  }
  foreach region [$block getRegions] {
    lappend obstacles {*}[$region getBoundaries]
  }
  set bottom [tcl::mathfunc::min {*}[dict keys $site_rows]]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach box $obstacles {
    for {set y [expr {$bottom + (([$box yMin] - $bottom) / $height) * $height}]} {$y < [$box yMax]} {incr y $height} {
      if {[dict exists $site_rows $y] && $y + $height > [$box yMin]} {
        dict lappend site_taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# The block's cells go into rows of about equal width, on the free sites nearest to the centre
# (x, y), within 10 um of it and inside the box, all in um. The cells are fixed there, so later
# placement works around them.
proc place_spare_block {name x y box {rows 4}} {
  global site_rows site_taken
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells {}
  foreach cell [spare_cells] {
    if {[lindex $cell 1] eq $name} {
      set inst [lindex $cell 0]
      lappend cells [list $inst [[$inst getMaster] getWidth]]
    }
  }
  if {![llength $cells]} {
    error "spares: block $name has no cells"
  }

  # widest cells first, each into the narrowest row so far
  set lines [lrepeat $rows {}]
  set widths [lrepeat $rows 0]
  foreach cell [lsort -integer -decreasing -index 1 $cells] {
    set line [lindex [lsort -integer -indices $widths] 0]
    lset lines $line [concat [lindex $lines $line] [list [lindex $cell 0]]]
    lset widths $line [expr {[lindex $widths $line] + [lindex $cell 1]}]
  }
  set block_width [tcl::mathfunc::max {*}$widths]

  # candidate corners on the site grid, nearest to the wanted one first
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set reach [expr {round(10 * $dbu)}]
  set want_x [expr {round($x * $dbu) - $block_width / 2}]
  set want_y [expr {round($y * $dbu) - $rows * $height / 2}]
  lassign [lmap value $box {expr {round($value * $dbu)}}] box_x1 box_y1 box_x2 box_y2
  set box_x1 [expr {max($box_x1, $want_x - $reach)}]
  set box_x2 [expr {min($box_x2, $want_x + $block_width + $reach)}]
  set box_y1 [expr {max($box_y1, $want_y - $reach)}]
  set box_y2 [expr {min($box_y2, $want_y + $rows * $height + $reach)}]
  set first_row [lindex [dict get $site_rows [lindex [dict keys $site_rows] 0]] 0]
  set site [lindex $first_row 3]
  set origin [lindex $first_row 0]
  set candidates {}
  foreach row_y [dict keys $site_rows] {
    if {$row_y < $box_y1 || $row_y + $rows * $height > $box_y2} {
      continue
    }
    set x1 [expr {$origin + (($box_x1 - $origin + $site - 1) / $site) * $site}]
    for {set corner $x1} {$corner + $block_width <= $box_x2} {incr corner $site} {
      lappend candidates [list $row_y $corner [expr {abs($corner - $want_x) + abs($row_y - $want_y)}]]
    }
  }

  foreach candidate [lsort -integer -index 2 $candidates] {
    lassign $candidate bottom corner
    set free 1
    for {set line 0} {$line < $rows && $free} {incr line} {
      set row_y [expr {$bottom + $line * $height}]
      if {![dict exists $site_rows $row_y]} {
        set free 0
        break
      }
      set x2 [expr {$corner + [lindex $widths $line]}]
      set inside 0
      foreach segment [dict get $site_rows $row_y] {
        lassign $segment segment_x1 segment_x2
        if {$corner >= $segment_x1 && $x2 <= $segment_x2 && ($corner - $segment_x1) % $site == 0} {
          set inside 1
        }
      }
      if {!$inside} {
        set free 0
        break
      }
      if {[dict exists $site_taken $row_y]} {
        foreach taken [dict get $site_taken $row_y] {
          if {$corner < [lindex $taken 1] && $x2 > [lindex $taken 0]} {
            set free 0
            break
          }
        }
      }
    }
    if {!$free} {
      continue
    }

    for {set line 0} {$line < $rows} {incr line} {
      set row_y [expr {$bottom + $line * $height}]
      set orient [lindex [dict get $site_rows $row_y] 0 2]
      set cell_x $corner
      foreach inst [lindex $lines $line] {
        $inst setOrient $orient
        $inst setLocation $cell_x $row_y
        $inst setPlacementStatus FIRM
        incr cell_x [[$inst getMaster] getWidth]
      }
      dict lappend site_taken $row_y [list $corner $cell_x]
    }
    puts [format "spare block %s: %d cells at x %.2f to %.2f, y %.2f to %.2f um" $name [llength $cells] \
      [expr {double($corner) / $dbu}] [expr {double($corner + $block_width) / $dbu}] \
      [expr {double($bottom) / $dbu}] [expr {double($bottom + $rows * $height) / $dbu}]]
    return
  }
  error "spares: no free sites for block $name within 10 um of ($x, $y)"
}
