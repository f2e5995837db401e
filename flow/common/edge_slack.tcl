proc edge_slack {} {
  set latch_pins {}
  foreach pin [all_registers -level_sensitive -data_pins] {
    dict set latch_pins [get_full_name $pin] 1
  }
  with_output_to_variable ends {
    report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 -format end -digits 4
  }
  set edge_slack ""
  set edge_pin ""
  set latch_slack ""
  set parsed 0
  foreach line [split $ends "\n"] {
    if {![regexp {^(\S+)\s+\(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} \
      [string trim $line] -> pin slack]} {
      continue
    }
    incr parsed

    # a path into a lockup latch that borrows time reads zero slack, and the borrowed time is passed
    # on to the path that starts at the latch, which is timed with the rest
    if {[dict exists $latch_pins $pin]} {
      if {$latch_slack eq "" || $slack < $latch_slack} {
        set latch_slack $slack
      }
    } elseif {$edge_slack eq "" || $slack < $edge_slack} {
      set edge_slack $slack
      set edge_pin $pin
    }
  }
  if {!$parsed || $edge_slack eq ""} {
    error "timing: no endpoint read from the end-point report"
  }
  set latch_borrow 0.0
  foreach pin [dict keys $latch_pins] {
    with_output_to_variable text {
      report_checks -path_delay max -to $pin -format full -digits 4
    }
    if {[regexp {actual time borrow\s+(-?[0-9.]+)} $text -> borrow] && $borrow > $latch_borrow} {
      set latch_borrow $borrow
    }
  }
  return [list $edge_slack $edge_pin $latch_slack $latch_borrow]
}
