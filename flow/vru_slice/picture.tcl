foreach lef $::env(SLICE_LEFS) {
  read_lef $lef
}
read_def $::env(SLICE_DEF)

# the supply straps are hidden so that cells, macros and pins show
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5} {
  lappend hidden -display_option [list Layers/$layer false]
}
# standard cells are drawn only at 0.25 um a pixel or finer
save_image -resolution 0.25 {*}$hidden $::env(SLICE_PNG)
