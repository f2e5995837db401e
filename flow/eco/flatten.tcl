foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

# the kept lane and multiplier modules take the names that the partition's database gives them
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
write_verilog $::env(FLAT_NETLIST)
