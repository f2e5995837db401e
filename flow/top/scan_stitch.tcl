set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set core_clock [[$block findBTerm clk] getNet]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]

proc scan_flops {clock} {
  upvar #0 domain domain
  set block [ord::get_db_block]
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
      set domain($inst) $clock
    }
  }
  return $flops
}

# a flip-flop whose output reaches only the data pin of another of the same clock, straight or
# through buffers and inverters, is followed by that one on its chain. so a synchronizer's first
# stage drives its second stage alone and never ends a chain
proc follower {inst clock} {
  upvar #0 domain domain
  set net [[$inst findITerm QN] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 2} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [info exists domain($load)] && $domain($load) eq $clock} {
        return $load
      }
      if {![regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
        return ""
      }
      set net [[$load findITerm Y] getNet]
    }
  }
  return ""
}

# the flip-flops that follow no other, each to be laid down with its followers behind it
proc leaders {flops clock} {
  upvar #0 next next
  set followed {}
  foreach inst $flops {
    set next($inst) [follower $inst $clock]
    if {$next($inst) ne ""} {
      dict set followed $next($inst) 1
    }
  }
  lmap inst $flops { if {[dict exists $followed $inst]} continue; set inst }
}

proc ordered {leaders} {
  upvar #0 next next
  set order {}
  foreach inst $leaders {
    while {$inst ne ""} {
      lappend order $inst
      set inst $next($inst)
    }
  }
  return $order
}

# leaders in so many runs of about equal length, their followers counted
proc runs {leaders count} {
  set total [llength [ordered $leaders]]
  set runs {}
  set run {}
  set length 0
  foreach inst $leaders {
    lappend run $inst
    incr length [llength [ordered [list $inst]]]
    if {[llength $runs] < $count - 1 && $length >= $total * ([llength $runs] + 1) / $count} {
      lappend runs $run
      set run {}
    }
  }
  lappend runs $run
  return $runs
}

proc by_location {insts axis direction} {
  set keyed [lmap inst $insts { list $inst [lindex [$inst getLocation] $axis] }]
  lmap pair [lsort -integer -$direction -index 1 $keyed] { lindex $pair 0 }
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc link_flops {previous insts} {
  global scan_enable chain_file chain
  foreach inst $insts {
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] "scan_[$inst getName]"]
    puts $chain_file "$chain [$inst getName]"
  }
  return $previous
}

# the port leaves its synthesized driver (a tie cell or a partition) and takes the chain's end
proc end_chain {previous port_name} {
  set block [ord::get_db_block]
  if {[llength [$previous getBTerms]]} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$port_name"]
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_out_net_$port_name"]
    [$buffer findITerm Y] connect $previous
  }
  set port [$block findBTerm $port_name]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  if {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] <= 1} {
    foreach iterm [$old getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old
  }
}

# the top's clk flip-flops: those of the strips and win_wrap (the band) and the rest (the upper
# quadrant), each in eight columns from west to east
set clk_flops [scan_flops clk]
set pclk_flops [scan_flops pclk]
set upper {}
set band {}
foreach inst [leaders $clk_flops clk] {
  if {[$inst getGroup] ne "NULL"} {
    lappend band $inst
  } else {
    lappend upper $inst
  }
}
set columns [runs [by_location $upper 0 increasing] 8]
set strips [runs [by_location $band 0 increasing] 8]

# chains 0 to 7 on clk
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
  lassign [runs [lindex $columns $chain] 2] west east
  set south [ordered [by_location $west 1 decreasing]]
  set north [ordered [by_location $east 1 increasing]]
  set strip [ordered [lindex $strips $chain]]

  set previous [net_of [$block findBTerm "scan_in\[$chain\]"] "scan_in_$chain"]
  set previous [link_flops $previous [concat $south $strip]]

  # a lockup latch, open while clk is low, at each partition entry holds the bit over the skew
  # between the top's tree and the partition's own
  for {set part 0} {$part < 4} {incr part} {
    set partition [$block findInst u_part$part]
    set entry [$partition findITerm "scan_in\[$chain\]"]
    set latch [odb::dbInst_create $block $latch_master "scan_lockup_${part}_$chain"]
    [$latch findITerm CLK] connect $core_clock
    [$latch findITerm D] connect $previous
    $entry disconnect
    set latched [odb::dbNet_create $block "scan_lockup_${part}_${chain}_q"]
    [$latch findITerm Q] connect $latched
    $entry connect $latched
    set pin [$entry getBBox]
    $latch setLocation [$pin xMin] [expr {[$pin yMax] + [$block getDbUnitsPerMicron]}]
    $latch setPlacementStatus PLACED
    puts $chain_file "$chain [$latch getName]"
    puts $chain_file "$chain u_part$part chain $chain"
    set previous [[$partition findITerm "scan_out\[$chain\]"] getNet]
  }

  set previous [link_flops $previous $north]
  end_chain $previous "scan_out\[$chain\]"
}

# chain 8, apb flip-flops from west to east
set chain 8
set previous [net_of [$block findBTerm "scan_in\[8\]"] scan_in_8]
set previous [link_flops $previous [ordered [by_location [leaders $pclk_flops pclk] 0 increasing]]]
end_chain $previous "scan_out\[8\]"
close $chain_file

global_connect
puts "scan: [llength $clk_flops] clk and [llength $pclk_flops] pclk flip-flops in 9 chains, 32 lockup latches"
