set_clock_uncertainty -setup 25.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the coefficient macros have a typical view only, so they take 10% in place of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# sample interface
set smp_inputs [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$core_outside -max $smp_delay $smp_inputs
set_input_delay {*}$core_outside -min 0.0 $smp_inputs
set_output_delay {*}$core_outside -max $smp_delay [get_ports smp_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports smp_ready]

# operation interface
set op_inputs [get_ports {op_valid op_data[*]}]
set_input_delay {*}$core_outside -max $op_delay $op_inputs
set_input_delay {*}$core_outside -min 0.0 $op_inputs
set_output_delay {*}$core_outside -max $op_delay [get_ports op_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports op_ready]

# result interface
set res_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_outside -max $res_delay $res_outputs
set_output_delay {*}$core_outside -min 0.0 $res_outputs
set_input_delay {*}$core_outside -max $res_delay [get_ports res_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports res_ready]

# apb
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_outside -max $apb_delay $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max $apb_delay $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# scan, chains 0 to 7 on clk and chain 8 on pclk
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_en test_mode}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max $clk_scan_delay $clk_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $clk_scan_inputs
set_output_delay {*}$core_outside -max $clk_scan_delay $clk_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $clk_scan_outputs
set_input_delay {*}$apb_outside -max $pclk_scan_delay [get_ports {scan_in[8]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside -max $pclk_scan_delay [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[8]}]

# clock domain crossings
# clk and pclk are asynchronous. every crossing ends in a two-flop synchronizer or in a payload
# held under a synchronized handshake, so its delay is bounded to one core period and hold is not checked
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
