# slow and fast corners
define_corners ss ff
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner ss $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(ADDITIONAL_FAST_LIBS)] {
  read_liberty -corner ff $lib
}

# Hold repair margin in ps on extracted parasitics. Sign-off's extraction read up to 5.9 ps less
# hold than the flow's on the strips' scan links (top-hold-1), so the routed repair keeps 8 ps. The
# placed and globally routed repairs keep 5 ps, since 10 ps there took 4,036 hold buffers on the
# global routes and left 496 router violations.
set hold_margin 5
set routed_hold_margin 8

# Recovery after routing, for a grade whose layout may use SLVT, in ps of the flow's extraction, as
# in the partition: setup at SS kept by each recovered cell's output, the margin of repair and 2 ps
# for fill, and hold at FF as in the routed repair
set recover_setup_margin 7
set recover_hold_margin $routed_hold_margin
