read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(VRU_SLICE_LEF)
read_def $::env(VRU_PICTURE_DEF)

set hidden {}
foreach option $::env(VRU_PICTURE_HIDDEN) {
  lappend hidden -display_option [list $option false]
}
# standard cells are drawn only at a quarter micron a pixel or finer
save_image -resolution $::env(VRU_PICTURE_RESOLUTION) {*}$hidden $::env(VRU_PICTURE_PNG)
