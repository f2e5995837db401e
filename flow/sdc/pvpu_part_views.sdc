set_units -time ps -capacitance fF

set period 813.8
create_clock -name clk -period $period [get_ports clk]

# scan is off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# no driving cell here: the timing model would count it into every arc
set port_budgets func
source flow/sdc/pvpu_part_common.sdc
