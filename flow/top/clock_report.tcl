# clock arrival at a pin for a corner, midway between early and late, as the port budgets count it
proc clock_arrival {pin corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 2 $pin
  }
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "no rising clock arrival at [get_full_name $pin] in corner $corner"
  }
  expr {($early + $late) / 2.0}
}

# the text between two markers, searched from a start
proc text_between {text first last start} {
  set from [string first $first $text $start]
  if {$from < 0} {
    return ""
  }
  incr from [string length $first]
  string range $text $from [expr {[string first $last $text $from] - 1}]
}

# the partition's own insertion delay, as its timing view gives it: midway between the early and
# late tree paths, at the clock slew nearest to 20 ps
proc view_insertion {liberty} {
  set channel [open $liberty r]
  set text [read $channel]
  close $channel
  set delays {}
  foreach kind {min max} {
    set start [string first "timing_type : ${kind}_clock_tree_path;" $text]
    if {$start < 0} {
      error "no ${kind}_clock_tree_path in $liberty"
    }
    set template [text_between $text "cell_rise(" ")" $start]
    set values [split [text_between $text "values(\"" "\")" $start] ,]
    set slews {0}
    if {$template ne "scalar"} {
      set slews [split [text_between $text "index_1(\"" "\")" [string first "lu_table_template($template)" $text]] ,]
    }
    set nearest 0
    for {set i 0} {$i < [llength $slews]} {incr i} {
      if {abs([lindex $slews $i] - 20) < abs([lindex $slews $nearest] - 20)} {
        set nearest $i
      }
    }
    lappend delays [lindex $values $nearest]
  }
  expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}
}

proc statistics {values} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  list $count [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean
}

# insertion delay and spread of the top's own registers, the coefficient macros and the partitions.
# corners maps each corner to the partition view that it reads
proc clock_report {file corners} {
  set block [ord::get_db_block]
  set report [open $file w]
  dict for {corner liberty} $corners {
    set insertion [view_insertion $liberty]
    foreach clock {clk pclk} {
      set arrivals {}
      foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {[[$inst getMaster] isBlock]} continue
        lappend arrivals [clock_arrival $pin $corner]
      }
      lassign [statistics $arrivals] count low high mean
      puts $report [format "%s %s registers %d arrival %.1f to %.1f mean %.1f spread %.1f ps" \
        $corner $clock $count $low $high $mean [expr {$high - $low}]]
      set register_mean($clock) $mean
    }
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {$master eq "fakeram7_256x32"} {
        set arrival [clock_arrival [get_pins [$inst getName]/clk] $corner]
        puts $report [format "%s macro %s clk %.1f ps, %+.1f from the register mean" \
          $corner [$inst getName] $arrival [expr {$arrival - $register_mean(clk)}]]
      } elseif {$master eq "pvpu_part"} {
        set arrival [clock_arrival [get_pins [$inst getName]/clk] $corner]
        set inside [expr {$arrival + $insertion}]
        puts $report [format "%s partition %s pin %.1f + own %.1f = %.1f ps, %+.1f from the register mean" \
          $corner [$inst getName] $arrival $insertion $inside [expr {$inside - $register_mean(clk)}]]
      }
    }
  }
  close $report
}
