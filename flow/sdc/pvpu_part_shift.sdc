set_units -time ps -capacitance fF

set period 10000
create_clock -name clk -period $period [get_ports clk]

# scan shift: the chains are enabled and the test mode is on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set port_budgets shift
source flow/sdc/pvpu_part_common.sdc
