foreach lef $::env(SLICE_LEFS) {
  read_lef $lef
}
read_def $::env(SLICE_DEF)

set hidden {}
foreach control $::env(SLICE_PICTURE_HIDDEN) {
  lappend hidden -display_option [list $control false]
}

# select and highlight are refused without the gui, so the image is drawn in an offscreen gui session that closes
# when the script ends
gui::show {
  if {[info exists ::env(SLICE_PICTURE_HIGHLIGHT)]} {
    set pattern $::env(SLICE_PICTURE_HIGHLIGHT)
    if {[select -type Inst -name $pattern -highlight 4] == 0} {
      error "no instance matches $pattern"
    }
  }

  # standard cells are drawn only at 0.25 um a pixel or finer
  save_image -resolution $::env(SLICE_PICTURE_RESOLUTION) {*}$hidden $::env(SLICE_PNG)
} false
