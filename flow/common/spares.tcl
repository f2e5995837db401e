# spare cells for later fixes, a set for each lane, about a fixed share of the cells
set block [ord::get_db_block]
set db [ord::get_db]
set spare_kinds {INVx2 NAND2x1 NOR2x1 XOR2x1 AOI21x1 OAI21x1 SDFHx1}

set logic_cells 0
set lanes {}
foreach inst [$block getInsts] {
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
set per_kind [expr {max(1, round($spare_share * $logic_cells / [llength $lanes] / [llength $spare_kinds]))}]

set clock [[$block findBTerm clk] getNet]
set spares 0
foreach lane [lsort $lanes] {
  # one tie cell holds the inputs of the lane's spares at 0
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] "spare_tie_$lane"]
  set low [odb::dbNet_create $block "spare_low_$lane"]
  [$tie findITerm L] connect $low
  $tie setDoNotTouch 1

  foreach kind $spare_kinds {
    set master [$db findMaster ${kind}_ASAP7_75t_R]
    for {set k 0} {$k < $per_kind} {incr k} {
      set spare [odb::dbInst_create $block $master "spare_${lane}_${kind}_$k"]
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
      incr spares
    }
  }
  $low setDoNotTouch 1
}
puts "spares: $spares cells, $per_kind of each kind in each of [llength $lanes] lanes"
