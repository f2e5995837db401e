# the side term alone, with its inputs at the exponent copy and its outputs at the bit-0 gates
create_clock -name side -period 300
set_input_delay 0 -clock side [all_inputs]
set_output_delay 0 -clock side [all_outputs]
set_driving_cell -lib_cell INVx2_ASAP7_75t_R [all_inputs]
set_load 2.0 [all_outputs]
