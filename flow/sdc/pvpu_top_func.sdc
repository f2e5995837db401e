set_units -time ps -capacitance fF

# the grade's clock and budgets: the 1228.8 MHz grade unless a grade's wrapper named another
if {![info exists grade_file]} { set grade_file flow/sdc/pvpu_grade_1228.sdc }
source $grade_file

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000.0 [get_ports pclk]

# scan held off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# port budgets
set smp_delay 325.0
set op_delay 450.0
set res_delay 285.0
set apb_delay 5000.0
set clk_scan_delay [expr {0.4 * $clk_period}]
set pclk_scan_delay [expr {0.4 * 10000.0}]
set crossing_delay $clk_period

source flow/sdc/pvpu_top_common.sdc

# asynchronous resets
# rst_n and presetn only feed their own two-flop reset synchronizers, so each is bounded
# to one core period and has no hold check
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
