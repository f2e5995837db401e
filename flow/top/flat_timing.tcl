set reports $::env(REPORTS_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)

# both levels' final netlists, flat, with each level's extracted parasitics
define_corners $corner
foreach lib $::env(LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier pvpu_top
read_spef $::env(TOP_SPEF)
for {set i 0} {$i < 4} {incr i} {
  read_spef -path u_part$i $::env(PART_SPEF)
}

# the mode's own constraints, on a built tree, so the port budgets count from the mean arrival
# over the registers of both levels
source flow/common/read_sdc.tcl
set_propagated_clock [all_clocks]
report_worst_slack -max > /dev/null
set ::clock_tree_built 1
source flow/common/read_sdc.tcl
set_propagated_clock [all_clocks]

# the register-file macros inside the partitions have a typical view only, as in the partition's
# own constraints, so they take 10% in place of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

proc figure {args} {
  with_output_to_variable text {
    {*}$args -digits 1
  }
  lindex $text end
}

# worst slack of the paths through the given objects, setup and hold
proc path_slack {kind args} {
  with_output_to_variable text {
    report_checks -path_delay $kind {*}$args -format slack_only -digits 1
  }
  set worst ""
  foreach {- slack} [regexp -all -inline -line {^\S.*\s(-?[0-9]+\.[0-9])$} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no $kind path for $args"
  }
  return $worst
}

set file $reports/flat_${mode}_$corner.txt
set report [open $file w]
puts $report "flat timing, $mode mode, $corner corner"

# every driver but the tie cells' and the unused spare cells' must have its parasitics
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unannotated [lmap line [split $annotation \n] {
  if {![string match { *} $line]} continue
  string trim $line
}]
set missing {}
foreach pin [lsearch -all -inline -not -regexp $unannotated {/CON$|/spare_|/H$|/L$}] {
  # an output that drives no load, such as an adder's unused sum, has no wire to extract
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $pin]] -filter "direction == input"]
  if {[llength $loads]} {
    lappend missing $pin
  }
}
puts $report "unannotated drivers [llength $unannotated], of them loaded and not ties or spares [llength $missing]"
if {[llength $missing]} {
  close $report
  error "drivers without parasitics: [lrange $missing 0 9]"
}
puts $report "overall setup [figure report_worst_slack -max] tns [figure report_tns -max] hold [figure report_worst_slack -min] hold_tns [figure report_tns -min]"
source flow/common/edge_slack.tcl
lassign [edge_slack] edge_slack edge_pin latch_slack latch_borrow
puts $report [format "edge-triggered setup %.1f at %s; lockup latches setup %s, largest borrow %.1f" $edge_slack \
  $edge_pin [expr {$latch_slack eq "" ? "none" : [format %.1f $latch_slack]}] $latch_borrow]
set negative 0
foreach value [list [figure report_worst_slack -max] [figure report_worst_slack -min]] {
  if {$value < 0} {
    set negative 1
  }
}

# the named paths; the window link and the strips carry data only in the functional mode
if {$mode eq "func"} {
  set groups {}
  for {set i 0} {$i < 3} {incr i} {
    set next [expr {$i + 1}]
    lappend groups "window hop u_part$i to u_part$next" \
      [list -through [get_pins u_part$i/win_out*] -through [get_pins u_part$next/win_in*]]
  }
  set w1_chain {}
  for {set bit 32} {$bit < 64} {incr bit} {
    lappend w1_chain "u_part3/win_out\[$bit\]"
  }
  lappend groups "u_part3 into win_wrap" [list -through [get_pins $w1_chain] -to [get_cells u_win_wrap.*]]
  lappend groups "win_wrap into u_part0" [list -from [get_cells u_win_wrap.*] -through [get_pins u_part0/win_in*]]
  foreach i {2 3} {
    lappend groups "hub to strip $i" [list -to [get_cells u_strip$i.bc_*]]
    lappend groups "strip $i into u_part$i" [list -through [get_pins u_part$i/bc_*]]
  }
  for {set i 0} {$i < 4} {incr i} {
    lappend groups "up-path out of u_part$i" [list -through [get_pins u_part$i/up_*]]
  }
  foreach {name selection} $groups {
    set setup [path_slack max {*}$selection]
    set hold [path_slack min {*}$selection]
    puts $report [format "%-28s setup %7.1f hold %7.1f" $name $setup $hold]
    report_checks -path_delay max {*}$selection -digits 1 > $reports/flat_${mode}_${corner}_[regsub -all {[^a-z0-9]+} $name _].txt
  }
}

# clock arrival at the registers of each partition, from the mean of the top's own
source flow/top/clock_report.tcl
set top_arrivals {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {[string match fake* [get_property [$pin instance] ref_name]]} continue
  set arrival [clock_arrival $pin $corner]
  if {[regexp {^u_part([0-3])/} $name -> part]} {
    lappend part_arrivals($part) $arrival
  } else {
    lappend top_arrivals $arrival
  }
}
lassign [statistics $top_arrivals] count low high top_mean
puts $report [format "clock top registers %d arrival %.1f to %.1f mean %.1f" $count $low $high $top_mean]
set means {}
for {set i 0} {$i < 4} {incr i} {
  lassign [statistics $part_arrivals($i)] count low high mean
  lappend means $mean
  puts $report [format "clock u_part%d registers %d arrival %.1f to %.1f mean %.1f (%+.1f from the top's mean)" \
    $i $count $low $high $mean [expr {$mean - $top_mean}]]
}
puts $report [format "clock spread of the partitions' means %.1f ps" \
  [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]

report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/flat_${mode}_${corner}_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/flat_${mode}_${corner}_hold.txt

# the worst path to each of the 5,000 worst endpoints, for scripts/timing_classes.py
report_checks -path_delay max -group_path_count 5000 -endpoint_path_count 1 -format summary -digits 1 \
  > $reports/flat_${mode}_${corner}_endpoints.txt
puts $report [expr {$negative ? "result: negative slack" : "result: met"}]
close $report
if {$negative} {
  error "negative slack in the $mode mode at the $corner corner, see $file"
}
