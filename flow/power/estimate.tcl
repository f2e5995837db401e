set report_file $::env(REPORT_FILE)

# warnings that the make include lets pass, named TOOL-NUMBER
foreach message $::env(QUIET_MESSAGES) {
  suppress_message {*}[split $message -]
}

# libraries and layout
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# a cell without power data that drives or loads a net would drop out of the totals unseen
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[info exists checked($master)]} {
    continue
  }
  set checked($master) 1
  if {[llength [get_lib_cells -quiet */$master]] == 0 && [llength [get_nets -quiet -of_objects $inst]] > 0} {
    error "power: no Liberty cell for $master ([get_full_name $inst])"
  }
}

# constraints, then parasitics, since a load that the constraints set is timed wrongly until then
set propagated [expr {$::env(CLOCKS) eq "propagated"}]
if {$propagated} {
  set ::clock_tree_built 1
}
source flow/common/read_sdc.tcl
if {$::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# activity of the window
set saif [open $::env(ACTIVITY_FILE)]
set header [read $saif 2000]
close $saif
if {![regexp {\(TIMESCALE\s+([0-9.]+)\s*(fs|ps|ns|us)\)} $header -> scale unit]
    || ![regexp {\(DURATION\s+([0-9.]+)\)} $header -> duration]} {
  error "power: no TIMESCALE or DURATION in $::env(ACTIVITY_FILE)"
}
set window_ns [expr {$duration * $scale * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
if {$window_ns <= 0} {
  error "power: empty activity window in $::env(ACTIVITY_FILE)"
}

with_output_to_variable saif_messages {
  read_saif -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY_FILE)
}
puts -nonewline $saif_messages
if {![regexp {Annotated (\d+) pin} $saif_messages -> annotated]} {
  error "power: read_saif reported no annotated pins"
}
set connected 0
foreach net [get_nets *] {
  incr connected [llength [get_pins -quiet -of_objects $net]]
}
# a name that fails to match leaves its pin at the default activity
if {$annotated < 0.95 * $connected} {
  error "power: activity for $annotated pins, fewer than 95% of the $connected connected pins"
}

# report, by group and kind
report_power
with_output_to_variable json {
  report_power -format json -digits 6
}
set groups {Sequential Combinational Clock Macro Pad Total}
set kinds {internal switching leakage total}
foreach group $groups {
  if {![regexp "\"$group\":\\s*\{(\[^\}\]*)\}" $json -> body]} {
    error "power: no $group group in report_power"
  }
  foreach kind $kinds {
    if {![regexp "\"$kind\":\\s*(\[-+0-9.eE\]+)" $body -> watts]} {
      error "power: no $kind power of $group in report_power"
    }
    set power($group,$kind) [expr {$watts * 1e3}]
  }
}

# A hardened block counts by its own estimate. Its timing model has no power data, but the nets
# that it drives give it switching power here, which sign-off leaves out as well, so it is taken out.
set blocks {}
foreach master $::env(BLOCKS) {
  set instances [get_cells -quiet -filter "ref_name == $master" *]
  if {[llength $instances] == 0} {
    error "power: no instance of the block $master"
  }
  with_output_to_variable json {
    report_power -instances $instances -format json -digits 6
  }
  foreach kind $kinds {
    set taken($master,$kind) 0.0
    set found 0
    foreach {match watts} [regexp -all -inline "\"$kind\":\\s*(\[-+0-9.eE\]+)" $json] {
      set taken($master,$kind) [expr {$taken($master,$kind) + $watts * 1e3}]
      incr found
    }
    if {$found != [llength $instances]} {
      error "power: $kind power of $found of the [llength $instances] instances of $master in report_power"
    }
  }
  foreach group {Macro Total} {
    foreach kind $kinds {
      set power($group,$kind) [expr {$power($group,$kind) - $taken($master,$kind)}]
    }
  }
  lappend blocks $master [llength $instances]
}

# The specification's fixed figure for each macro, which sign-off adds to its Liberty power, is
# added beside the Liberty totals.
set added 0.0
set macro_rows {}
foreach {master macro_mw} $::env(MACRO_MW) {
  set macros [llength [get_cells -quiet -filter "ref_name == $master" *]]
  if {$macros == 0} {
    error "power: no instance of $master, which has a fixed figure"
  }
  set added [expr {$added + $macros * $macro_mw}]
  lappend macro_rows "macro, $macros x $master at $macro_mw mW" [expr {$macros * $macro_mw}]
}

set out [open $report_file w]
puts $out [format "power in mW over %.1f ns of activity, %s clocks, %s parasitics" \
  $window_ns $::env(CLOCKS) [expr {$::env(SPEF_FILE) eq "" ? "placement" : "extracted"}]]
puts $out ""
puts $out [format "%-15s %9s %9s %9s %9s" group internal switching leakage total]
foreach group $groups {
  if {$group eq "Total"} {
    puts $out [format "%-15s %9s %9s %9s %9s" "" --- --- --- ---]
  }
  set row [list [string tolower $group]]
  foreach kind $kinds {
    lappend row [format %.3f $power($group,$kind)]
  }
  puts $out [format "%-15s %9s %9s %9s %9s" {*}$row]
}
puts $out ""
foreach {master count} $blocks {
  puts $out [format "%-40s %9.3f mW" "block, $count x $master, taken out" $taken($master,total)]
}
foreach {label mw} $macro_rows {
  puts $out [format "%-40s %9.3f mW" $label $mw]
}
puts $out [format "%-40s %9.3f mW" "macro with that figure" [expr {$power(Macro,total) + $added}]]
puts $out [format "%-40s %9.3f mW" "total with that figure" [expr {$power(Total,total) + $added}]]
puts $out [format "%-40s %9d" "pins given activity" $annotated]
puts $out [format "%-40s %9d" "pins on nets" $connected]
close $out

# the same figures for the cluster's sum
set out [open $::env(FIGURES_FILE) w]
puts $out "window_ns $window_ns"
foreach kind {internal switching leakage} {
  puts $out "${kind}_mw $power(Total,$kind)"
}
foreach group $groups {
  puts $out "[string tolower $group]_mw $power($group,total)"
}
puts $out "added_mw $added"
puts $out "power_mw [expr {$power(Total,total) + $added}]"
foreach {master count} $blocks {
  puts $out "block $master $count"
}
close $out

set in [open $report_file]
puts [read $in]
close $in
