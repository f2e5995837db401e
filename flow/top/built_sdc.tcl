source flow/common/read_sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the first timing of a session warns of the partition views' tied pins, and the constraint reader
# stops on any warning, so the design is timed once before the constraints are read again
report_worst_slack -max > /dev/null

# constraints on a built tree, so the port delays count from the mean register arrival
set ::clock_tree_built 1
source flow/common/read_sdc.tcl
set_propagated_clock [all_clocks]
