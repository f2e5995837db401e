define_corners ss ff
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner ss $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner ff $lib
}
read_db $::env(FINAL_DB)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
source flow/common/read_sdc.tcl
read_spef $::env(SPEF_FILE)
set block [ord::get_db_block]

# setup slack at SS from each result half's registers, and through its new bit 0 where there is one
set out [open $::env(PATHS_FILE) w]
puts $out [format "%-6s %-5s %-26s %-26s %s" lane half "register QN, least slack" "bit 0 to the select, slack" "bit 0 arrival"]
for {set lane 0} {$lane < 4} {incr lane} {
  foreach half {i q} base {0 16} {
    set least ""
    for {set bit $base} {$bit < $base + 16} {incr bit} {
      set pin [get_pins "g_lane\\\[$lane\\\].u_lane/u_scaler.result\\\[$bit\\\]\$_DFF_P_/QN"]
      set slack [get_property $pin slack_max]
      if {$least eq "" || $slack < $least} {
        set least $slack
      }
    }
    set through "-"
    set arrival "-"
    set net [$block findNet "saturate_${lane}_${half}_bit0"]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
          set through [format "%.1f ps" [get_property $pin slack_max]]
          set arrival [format "%.1f ps" [get_property $pin arrival_max]]
        }
      }
    }
    puts $out [format "%-6s %-5s %-26s %-26s %s" $lane $half [format "%.1f ps" $least] $through $arrival]
  }
}
puts $out "clock arrival at the registers, mean [format %.1f [mean_clock_arrival clk ss]] ps"
close $out
