foreach lef $::env(SLICE_LEFS) {
  read_lef $lef
}
read_def $::env(SLICE_DEF)

set hidden {}
foreach control $::env(SLICE_PICTURE_HIDDEN) {
  lappend hidden -display_option [list $control false]
}
# standard cells are drawn only at 0.25 um a pixel or finer
save_image -resolution 0.25 {*}$hidden $::env(SLICE_PNG)
