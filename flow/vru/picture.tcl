read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(VRU_SLICE_LEF)
read_def $::env(VRU_PICTURE_DEF)

# cells and slices only, without the supply mesh that would hide them
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
# standard cells are drawn only at a quarter micron a pixel or finer
save_image -resolution $::env(VRU_PICTURE_RESOLUTION) {*}$hidden $::env(VRU_PICTURE_PNG)
