# the views take the functional constraints with no driving cell, since the timing model would
# count one into every arc. set_driving_cell is stood down while they are read.
rename set_driving_cell func_driving_cell
proc set_driving_cell {args} {}
source flow/sdc/pvpu_top_func.sdc
rename set_driving_cell {}
rename func_driving_cell set_driving_cell
