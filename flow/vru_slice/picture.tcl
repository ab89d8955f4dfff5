foreach lef $::env(SLICE_LEFS) {
  read_lef $lef
}
read_def $::env(SLICE_DEF)
save_image -resolution 0.1 $::env(SLICE_PNG)
