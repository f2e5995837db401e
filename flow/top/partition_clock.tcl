# each partition's registers against the top's mean, in ps
proc partition_offsets {corner liberty} {
  set block [ord::get_db_block]
  set insertion [view_insertion $liberty]
  set arrivals {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {[[$inst getMaster] isBlock]} continue
    lappend arrivals [clock_arrival $pin $corner]
  }
  set mean [lindex [statistics $arrivals] 3]
  set offsets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pvpu_part"} {
      set arrival [clock_arrival [get_pins [$inst getName]/clk] $corner]
      dict set offsets [$inst getName] [expr {$arrival + $insertion - $mean}]
    }
  }
  return $offsets
}
