# routed level from its DEF
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# A DEF carries no resistance, so the layers and vias take the platform's values, in the libraries'
# units, as the layout's own database holds them from its floorplan. Left unset, each was guessed
# from the layer's size, which gave a typical net of the partition 40% more resistance (r31-correlation-1).
set_cmd_units -time 1ps -capacitance 1fF -resistance 1kohm -distance 1um
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
