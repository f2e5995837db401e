set_units -time ps -capacitance fF

# clocks
create_clock -name clk -period 10000.0 [get_ports clk]
create_clock -name pclk -period 10000.0 [get_ports pclk]

# scan shift
# scan_en and test_mode stay at 1 for the whole shift, so their switching is not timed here
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# port budgets
set smp_delay 4000.0
set op_delay 4000.0
set res_delay 4000.0
set apb_delay 4000.0
set clk_scan_delay 4000.0
set pclk_scan_delay 4000.0

source flow/sdc/pvpu_top_common.sdc

# resets
# test_mode bypasses both reset synchronizers, so in shift the reset ports are ordinary
# inputs of their own clock
set_input_delay {*}$core_outside -max $clk_scan_delay [get_ports rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports rst_n]
set_input_delay {*}$apb_outside -max $pclk_scan_delay [get_ports presetn]
set_input_delay {*}$apb_outside -min 0.0 [get_ports presetn]
