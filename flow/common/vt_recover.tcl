proc vt_recover {setup_margin hold_margin} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set port_cells {}
  foreach cell [concat [get_fanout -from [all_inputs] -only_cells] [get_fanin -to [all_outputs] -only_cells]] {
    dict set port_cells [get_full_name $cell] 1
  }
  set candidates {}
  set held 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $master] || [$inst isDoNotTouch]} {
      continue
    }
    set clock_driver 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_driver 1
      }
    }

    # Clock buffers and the cells of paths to and from the ports keep their threshold. The first set
    # the skew, and the second share their slack with the level above, which was built on these delays.
    if {$clock_driver || [dict exists $port_cells [$inst getName]]} {
      incr held
      continue
    }
    set outputs [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    if {[llength $outputs] != 1} {
      continue
    }
    lappend candidates [list [get_property [lindex $outputs 0] slack_max] $inst [lindex $outputs 0]]
  }

  # A slower flavour also gives a slower edge. Slew is held 10% inside the limit, since at the top a
  # recovered cell left a pin at 355 ps against the 320 ps limit.
  set slew_limit [expr {0.9 * [sta::max_slew_check_limit]}]

  # most slack first, so that the cells that surely recover go before their neighbours
  set swapped [dict create L 0 R 0]
  set kept 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack inst pin
    if {$slack < $setup_margin} {
      incr kept
      continue
    }
    set fast [[$inst getMaster] getName]
    set net_pins [get_pins -of_objects [get_nets -of_objects $pin]]
    set done ""

    # only a flavour of the same width is taken, so the routing stands
    foreach vt {R L} {
      set slower [$db findMaster [regsub {_SL$} $fast "_$vt"]]
      if {$slower eq "NULL" || [$slower getWidth] != [[$inst getMaster] getWidth]} {
        continue
      }
      replace_cell [get_cells [$inst getName]] [$slower getName]
      set good [expr {[get_property $pin slack_max] >= $setup_margin && [get_property $pin slack_min] >= $hold_margin}]
      foreach net_pin $net_pins {
        if {[get_property $net_pin slew_max] > $slew_limit} {
          set good 0
        }
      }
      if {$good} {
        set done $vt
        break
      }
      replace_cell [get_cells [$inst getName]] $fast
    }
    if {$done eq ""} {
      incr kept
    } else {
      dict incr swapped $done
    }
  }
  puts [format "vt recovery: %d SLVT cells, %d on clock or port paths, %d to RVT, %d to LVT, %d kept" \
    [expr {[llength $candidates] + $held}] $held [dict get $swapped R] [dict get $swapped L] $kept]
}
