# both corners with the slice's own view at each, read by every step from the clock tree on
define_corners slow fast
foreach lib [concat $::env(VRU_LIBS) $::env(VRU_SLICE_LIB)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(VRU_FAST_LIBS) $::env(VRU_SLICE_FAST_LIB)] {
  read_liberty -corner fast $lib
}
