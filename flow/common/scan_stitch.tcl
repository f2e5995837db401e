# chains by location
set block [ord::get_db_block]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend scan_flops [list $inst $x $y]
  }
}
set scan_flops [lsort -integer -index 1 $scan_flops]
set count [llength $scan_flops]
if {$count < $scan_chains} {
  error "scan: $count scan flip-flops for $scan_chains chains"
}

set scan_enable [[$block findBTerm scan_en] getNet]
foreach flop $scan_flops {
  [[lindex $flop 0] findITerm SE] connect $scan_enable
}

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set strip [lrange $scan_flops $first $last]

  # down the west half of the strip and back up the east half, so that both ends of the chain lie at
  # the north edge, where the scan ports are
  set half [expr {[llength $strip] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set up [lsort -integer -index 2 [lrange $strip $half end]]

  set port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $port connect $previous
  }
  foreach flop [concat $down $up] {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getName]"]
      $output connect $previous
    }
    puts $chain_file "$chain [$inst getName]"
  }

  # a last flip-flop that already drives a port reaches scan_out through a buffer of its own
  if {[llength [$previous getBTerms]]} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_out_$chain"]
    [$buffer findITerm Y] connect $previous
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
  }

  # the port takes the last flip-flop of the chain, and the constant that synthesis left on it goes
  set port [$block findBTerm "scan_out\[$chain\]"]
  set dead [list [$port getNet]]
  $port disconnect
  $port connect $previous
  while {[llength $dead]} {
    set net [lindex $dead 0]
    set dead [lrange $dead 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
      continue
    }
    set driver [lindex [$net getITerms] 0]
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend dead [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
close $chain_file
puts "scan: $count flip-flops in $scan_chains chains"
