source flow/part/settings.tcl
set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)

read_db $::env(RELEASED_DB)
set block [ord::get_db_block]

# pins of every net before the change
proc pin_set {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set released_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set released_pins [$net getName] [pin_set $net]
  }
}
set cell_count [llength [$block getInsts]]

# the patch: spares off their tie nets, new nets, and the write-data pins of bit 0 moved
proc patch_net {name} {
  set block [ord::get_db_block]
  if {[string index $name 0] eq "@"} {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 1 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "patch: no cell for $name"
    }
    set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
  } else {
    set net [$block findNet $name]
  }
  if {$net eq "NULL"} {
    error "patch: no net $name"
  }
  return $net
}
set spares {}
set patch [open $::env(PATCH_FILE)]
while {[gets $patch line] >= 0} {
  set fields [split $line]
  switch [lindex $fields 0] {
    spare {
      set inst [$block findInst [lindex $fields 1]]
      if {$inst eq "NULL"} {
        error "patch: no spare [lindex $fields 1]"
      }
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 0
          $iterm disconnect
        }
      }
      lappend spares $inst
    }
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    connect {
      lassign $fields - name pin net
      [[$block findInst $name] findITerm $pin] connect [patch_net $net]
    }
    reconnect {
      lassign $fields - name pin net
      set iterm [[$block findInst $name] findITerm $pin]
      $iterm disconnect
      $iterm connect [patch_net $net]
    }
    default {
      error "patch: unread line $line"
    }
  }
}
close $patch
if {[llength [$block getInsts]] != $cell_count} {
  error "patch: the cell count changed"
}

# every spare taken has each input connected
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "patch: [$inst getName]/[[$iterm getMTerm] getName] is open"
    }
  }
}
puts "patch: [llength $spares] spare gates taken, no cell added, moved or removed"

# Only the nets whose pins changed are routed. The frozen ones keep their wires, and the router adds
# the branches to their new pins and takes the tie nets' stubs off the spares that left them.
set touched {}
set touched_frozen 0
set rewired {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $released_pins $name]} {
    set pins [pin_set $net]
    if {[dict get $released_pins $name] eq $pins} {
      continue
    }
    incr touched_frozen
    foreach pin [dict get $released_pins $name] {
      if {$pin ni $pins} {
        lappend rewired $name
        break
      }
    }
  }
  lappend touched $name
}
set out [open $results/touched_nets.txt w]
puts $out [join $touched \n]
close $out

# Nets that lost pins, the spares' tie nets and the inverters' outputs that no longer reach the write
# data, would short their old stubs to the new nets on those pins. They are routed anew.
set out [open $results/rewired_nets.txt w]
puts $out [join $rewired \n]
close $out
puts "nets that lost pins, routed anew: [llength $rewired]"
set out [open $results/new_cells.txt w]
puts $out [join [lmap inst $spares {$inst getName}] \n]
close $out
puts "nets to route: [llength $touched], $touched_frozen of them released nets whose pins changed"

write_db $results/$design.odb
write_def $results/$design.def
