set_units -time ps -capacitance fF

# the grade's clock and budgets: the 1228.8 MHz grade unless a grade's wrapper named another
if {![info exists grade_file]} { set grade_file flow/sdc/pvpu_grade_1228.sdc }
source $grade_file

set period $clk_period
create_clock -name clk -period $period [get_ports clk]

# scan_en and test_mode stay free here, unlike the functional mode, so that placement and
# timing repair see the shift paths and give them hold buffers
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set port_budgets func
source flow/sdc/pvpu_part_common.sdc
