# first global placement, then the chains
# the pins are fixed at the floorplan, so the flow skips this placement; the chains need it to be stitched by location
global_placement -skip_io -density $::env(PLACE_DENSITY)
source [file dirname [file normalize [info script]]]/../common/scan_stitch.tcl
