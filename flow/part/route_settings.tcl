# clock tree, skew in ps
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_max_skew 20
set clock_cluster_size 20

# register-file macros on the register tree, aimed at this offset from the registers' mean
# arrival at SS, in ps
set macro_clock_pin_names {rclk wclk}

# each macro clock pin loads its gate with 25 fF, which gave an ICGx1 a slew of 382 ps
set macro_clock_gate ICGx4_ASAP7_75t_R
set clock_macro_buffer BUFx12f_ASAP7_75t_L
set macro_clock_offset 0

# timing repair, in ps
set setup_margin 5
set hold_margin 10

# Recovery on the routed partition, in ps of the flow's extraction: the setup margin of repair, and
# 2 ps for the fill placed afterwards, which takes up to 1.2 ps from register paths. Flat timing reads
# the partition's own paths as the partition alone does (r31-correlation-1).
set recover_setup_margin 7
set recover_hold_margin 8

# finish: fill of both thresholds, since the filler must match the implant of the cells beside it
set fill_cells {}
foreach vt $::env(CELL_VT) {
  foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${kind}_ASAP7_75t_$vt
  }
}
