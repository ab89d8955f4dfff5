source [file dirname [info script]]/read.tcl
read_verilog $::env(VRU_NETLIST)
link_design vru
read_sdc $::env(VRU_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27

# slices, indexed from their instance names
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vru_slice"} continue
  if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "floorplan: no slice index in [$inst getName]"
  }
  dict set slices $index $inst
}
set slice_count [dict size $slices]
if {$slice_count < 4 || $slice_count % 2} {
  error "floorplan: $slice_count slices, an even count from 4 to 8 is needed"
}
set pair_count [expr {$slice_count / 2}]
set master [[dict get $slices 0] getMaster]
set slice_width [ord::dbu_to_microns [$master getWidth]]
set slice_height [ord::dbu_to_microns [$master getHeight]]

# outline
# the spine channel and the end columns are whole rows and sites, so the slices sit on the row grid
set spine_height [expr {ceil($::env(VRU_SPINE_HEIGHT) / $row_height) * $row_height}]
set gap [expr {ceil($::env(VRU_SLICE_GAP) / $site_width) * $site_width}]
set end_width [expr {ceil($::env(VRU_END_WIDTH) / $site_width) * $site_width}]
set die_width [expr {2 * $end_width + $pair_count * $slice_width + ($pair_count - 1) * $gap}]
set die_height [expr {2 * $slice_height + $spine_height}]
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" \
  -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# slices
# pair p holds slice 2p south of the spine in R0 and slice 2p+1 north of it in MX, pin edges facing the spine
dict for {index inst} $slices {
  set pair [expr {$index / 2}]
  set x [expr {$end_width + $pair * ($slice_width + $gap)}]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location "$x 0" -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location "$x [expr {$die_height - $slice_height}]" -orientation MX
  }
  $inst setPlacementStatus FIRM
}

# rows and taps
# row pieces in the channels between slices are too short for a tap, so they are dropped and those channels carry wires only
tapcell -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) -distance 25 \
  -halo_width_x $::env(VRU_SLICE_HALO) -halo_width_y $::env(VRU_SLICE_HALO) -row_min_width 10

source [file dirname [info script]]/../common/scan_swap.tcl
source [file dirname [info script]]/pdn.tcl

# spine stations
# the registers of pair p's stations are held to a band along the middle of the channel in front of that
# pair, so every station sits between the two slices that it serves; the legalizer keeps other cells out
# of the band, and the strips above and below it take the repair buffers
set band [expr {$::env(VRU_STATION_BAND) / 2}]
set channel_low [ord::microns_to_dbu [expr {$die_height / 2 - $band}]]
set channel_high [ord::microns_to_dbu [expr {$die_height / 2 + $band}]]
set groups {}
for {set pair 0} {$pair < $pair_count} {incr pair} {
  set box [[dict get $slices [expr {2 * $pair}]] getBBox]
  set region [odb::dbRegion_create $block station_$pair]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] $channel_low [$box xMax] $channel_high
  lappend groups [odb::dbGroup_create $region station_$pair]
}
set stations 0
set returns {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp $::env(VRU_STATION_PATTERN) $name -> pair] && $pair < $pair_count} {
    [lindex $groups $pair] addInst $inst
    incr stations
  } elseif {[regexp $::env(VRU_RETURN_PATTERN) $name -> pair bit]} {
    dict lappend returns $pair [list $bit $inst]
  }
}

# pair p's status returns to the west end over p + 1 registers, whose bits are numbered stage by stage;
# stage k is held in front of pair p - k, so each hop spans one pair
dict for {pair bits} $returns {
  set stages [expr {$pair + 1}]
  set count [llength $bits]
  foreach entry $bits {
    lassign $entry bit inst
    set stage [expr {$bit * $stages / $count}]
    [lindex $groups [expr {$pair - $stage}]] addInst $inst
    incr stations
  }
}
if {$stations == 0} {
  error "floorplan: no cell matches the station patterns"
}
puts "stations: $stations cells in $pair_count regions"

# pins
set middle [expr {$die_height / 2}]
set span [expr {$::env(VRU_PIN_SPAN) / 2}]
set low [expr {$middle - $span}]
set high [expr {$middle + $span}]
set_io_pin_constraint -region left:$low-$high \
  -pin_names {clk rst_n pri_valid pri_data[*] pri_ready scan_en scan_in[*]}
set_io_pin_constraint -region right:$low-$high \
  -pin_names {sur_valid sur_data[*] sur_ready p2_req[*] p2_mask[*] scan_out[*]}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
  -exclude top:* -exclude bottom:*

source [file dirname [info script]]/port_registers.tcl

write_db $::env(VRU_OUT)/floorplan.odb
write_def $::env(VRU_OUT)/floorplan.def
report_design_area
