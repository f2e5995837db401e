set report_file $::env(REPORT_FILE)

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

# The specification takes 2.0 mW for each register-file macro on top of its Liberty power, as
# sign-off does, so that figure is added beside the Liberty totals.
set macro_master fakeregfile_128x64
set macro_mw 2.0
set macros [llength [get_cells -quiet -filter "ref_name == $macro_master" *]]
set added [expr {$macros * $macro_mw}]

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
puts $out [format "%-40s %9.3f mW" "macro, $macros x $macro_master at $macro_mw mW" $added]
puts $out [format "%-40s %9.3f mW" "macro with that figure" [expr {$power(Macro,total) + $added}]]
puts $out [format "%-40s %9.3f mW" "total with that figure" [expr {$power(Total,total) + $added}]]
puts $out [format "%-40s %9d" "pins given activity" $annotated]
puts $out [format "%-40s %9d" "pins on nets" $connected]
close $out

set in [open $report_file]
puts [read $in]
close $in
