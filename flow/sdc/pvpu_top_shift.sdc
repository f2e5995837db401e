set_units -time ps -capacitance fF

# the grade's clock and budgets: the 1228.8 MHz grade unless a grade's wrapper named another
if {![info exists grade_file]} { set grade_file flow/sdc/pvpu_grade_1228.sdc }
source $grade_file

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

# crossings stay bounded to one functional core period
set crossing_delay $clk_period

source flow/sdc/pvpu_top_common.sdc

# resets
# both resets stay released for the whole shift, and test_mode bypasses their synchronizers. a reset
# port that switched here would reach the other clock's synchronizer too, a crossing that no
# bound of one core period can hold behind a 4 ns input delay, so both are held at 1
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]
