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

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "connect: no net $name"
  }
  $net setDoNotTouch 0
  return $net
}

proc find_iterm {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "connect: no cell $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "connect: no pin $name/$pin"
  }
  return $iterm
}

# spares leave their ties, new nets join them, and the changed registers' data pins move
set spares {}
set patch [open $::env(PATCH_FILE)]
while {[gets $patch line] >= 0} {
  set fields [split $line]
  switch [lindex $fields 0] {
    spare {
      set inst [$block findInst [lindex $fields 1]]
      if {$inst eq "NULL"} {
        error "connect: no spare [lindex $fields 1]"
      }
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [string match spare_low_* [$net getName]]} {
          $net setDoNotTouch 0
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
      [find_iterm $name $pin] connect [find_net $net]
    }
    reconnect {
      lassign $fields - name pin net
      set iterm [find_iterm $name $pin]
      $iterm disconnect
      $iterm connect [find_net $net]
    }
    default {
      error "connect: unread line $line"
    }
  }
}
close $patch
if {[llength [$block getInsts]] != $cell_count} {
  error "connect: the cell count changed"
}

# every spare taken has each input and its output connected
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "connect: [$inst getName]/[[$iterm getMTerm] getName] is open"
    }
  }
}
puts "connect: [llength $spares] spares taken, no cell added, moved or removed"

# nets whose pins changed; those that lost a pin are routed anew, since their old stubs would short
set touched {}
set rewired {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins [pin_set $net]
  if {[dict exists $released_pins $name]} {
    if {[dict get $released_pins $name] eq $pins} {
      continue
    }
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
set out [open $results/rewired_nets.txt w]
puts $out [join $rewired \n]
close $out
set out [open $results/spares.txt w]
puts $out [join [lmap inst $spares {$inst getName}] \n]
close $out
puts "connect: [llength $touched] nets to route, [llength $rewired] of them lost a pin"

write_db $results/pvpu_top.odb
write_def $results/pvpu_top.def
