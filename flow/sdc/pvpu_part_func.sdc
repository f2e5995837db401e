set_units -time ps -capacitance fF

set period 813.8
create_clock -name clk -period $period [get_ports clk]

# scan is off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set port_budgets func
source flow/sdc/pvpu_part_common.sdc
