set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the register-file macros have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

set_load 5 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set strip_inputs [get_ports {srst_n bc_uop[*] bc_coef[*] bc_wdata[*]}]
set strip_outputs [get_ports {up_rdata[*] up_sum[*] up_exp[*]}]
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

if {$port_budgets eq "shift"} {
  set share [expr {0.4 * $period}]
  set_input_delay {*}$outside -max $share [all_inputs -no_clocks]
  set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
  set_output_delay {*}$outside -max $share [all_outputs]
  set_output_delay {*}$outside -min 0 [all_outputs]
} else {
  # broadcast and read-out ports meet a strip register outside, which takes the grade's share of
  # the cycle
  set_input_delay {*}$outside -max $part_strip_delay $strip_inputs
  set_input_delay {*}$outside -min 0 $strip_inputs
  set_output_delay {*}$outside -max $part_strip_delay $strip_outputs
  set_output_delay {*}$outside -min 0 $strip_outputs

  # Window link: the grade's shares from clk to win_out and from win_in to the window registers. The
  # minimum delays are 0, since hold across the link hangs on the skew between two partitions and is judged
  # in the flat timing of the link.
  set_output_delay {*}$outside -max $part_win_out_delay [get_ports {win_out[*]}]
  set_output_delay {*}$outside -min 0 [get_ports {win_out[*]}]
  set_input_delay {*}$outside -max $part_win_in_delay [get_ports {win_in[*]}]
  set_input_delay {*}$outside -min 0 [get_ports {win_in[*]}]

  set share [expr {0.4 * $period}]
  set_input_delay {*}$outside -max $share $scan_inputs
  set_input_delay {*}$outside -min 0 $scan_inputs
  set_output_delay {*}$outside -max $part_scan_out_delay $scan_outputs
  set_output_delay {*}$outside -min 0 $scan_outputs
}
