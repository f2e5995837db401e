read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# placement density on a 4 um grid, since single cells vanish at this size, and no supply mesh
gui::set_heatmap Placement GridX 4
gui::set_heatmap Placement GridY 4
save_image -width 900 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list "Heat Maps/Placement Density" true] \
  $::env(PNG)
