read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(VRU_SLICE_LEF)
read_def $::env(VRU_PICTURE_DEF)

set options {}
foreach option $::env(VRU_PICTURE_HIDDEN) {
  lappend options -display_option [list $option false]
}
if {[info exists ::env(VRU_PICTURE_AREA)]} {
  lappend options -area $::env(VRU_PICTURE_AREA)
}

# select and highlight are refused without the gui, so the image is drawn in an offscreen gui session that closes
# when the script ends
gui::show {
  if {[info exists ::env(VRU_PICTURE_HIGHLIGHT)]} {
    set pattern $::env(VRU_PICTURE_HIGHLIGHT)
    if {[select -type Inst -name $pattern -highlight 4] == 0} {
      error "no instance matches $pattern"
    }
  }

  # standard cells are drawn only at a quarter micron a pixel or finer
  save_image -resolution $::env(VRU_PICTURE_RESOLUTION) {*}$options $::env(VRU_PICTURE_PNG)
} false
