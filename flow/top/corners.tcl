# slow and fast corners, each with its own view of the partition
define_corners ss ff
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner ss $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(ADDITIONAL_FAST_LIBS)] {
  read_liberty -corner ff $lib
}
