# macros
# the tile buffer is a row of eight lane pairs along the south edge, each pair in an eighth of the width: slot 0 in
# MY at its west end and slot 1 in R0 at its east end, so that their pins face the lane's logic between them and
# neighbouring pairs stand back to back
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {double([$core xMin]) / $unit}]
set core_east [expr {double([$core xMax]) / $unit}]
set core_south [expr {double([$core yMin]) / $unit}]
set core_north [expr {double([$core yMax]) / $unit}]

proc macro_size {inst} {
  set master [$inst getMaster]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $unit}] [expr {double([$master getHeight]) / $unit}]
}

# tile buffer
set tiles {}
set lanes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TILE_MACRO)} {
    continue
  }
  if {![regexp $::env(TILE_PATTERN) [$inst getName] -> slot lane]} {
    error "macros: no slot and lane in [$inst getName]"
  }
  dict set tiles $lane $slot $inst
  set lanes [expr {max($lanes, $lane + 1)}]
}
set pair_width [expr {($core_east - $core_west) / $lanes}]
dict for {lane slots} $tiles {
  set pair_west [expr {$core_west + $lane * $pair_width}]
  set slot0 [dict get $slots 0]
  set slot1 [dict get $slots 1]
  lassign [macro_size $slot1] width height
  place_macro -macro_name [$slot0 getName] -location [list $pair_west $core_south] -orientation MY
  place_macro -macro_name [$slot1 getName] -location [list [expr {$pair_west + $pair_width - $width}] $core_south] \
    -orientation R0
}
set tile_top [expr {$core_south + $height}]

# survivor lists
# ends: upright at the west and east ends above the tile row; centre: either side of the compactor in the middle,
# below the band of port registers; in both the pins face inwards
set lists {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(LIST_MACRO)} {
    continue
  }
  if {![regexp $::env(LIST_PATTERN) [$inst getName] -> slot]} {
    error "macros: no slot in [$inst getName]"
  }
  dict set lists $slot $inst
}
lassign [macro_size [dict get $lists 0]] width height
if {$::env(LIST_PLACEMENT) eq "ends"} {
  set south [expr {$tile_top + $::env(LIST_SPACING)}]
  set west0 $core_west
  set west1 [expr {$core_east - $width}]
} else {
  set south [expr {$core_north - $::env(PORT_BAND) - $::env(LIST_SPACING) - $height}]
  set middle [expr {($core_west + $core_east) / 2}]
  set west0 [expr {$middle - $::env(LIST_GAP) / 2 - $width}]
  set west1 [expr {$middle + $::env(LIST_GAP) / 2}]
}
place_macro -macro_name [[dict get $lists 0] getName] -location [list $west0 $south] -orientation MY
place_macro -macro_name [[dict get $lists 1] getName] -location [list $west1 $south] -orientation R0

# pin mouths
# a soft blockage along each pin edge keeps global placement out of the pin mouths and leaves that room to the
# buffers that repair puts on the macro inputs
set mouth [expr {$::env(MACRO_PIN_KEEPOUT) * $unit}]
set blockages 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set west [$box xMax]
    set east [expr {[$box xMax] + round($mouth)}]
  } else {
    set west [expr {[$box xMin] - round($mouth)}]
    set east [$box xMin]
  }
  set blockage [odb::dbBlockage_create $block $west [$box yMin] $east [$box yMax]]
  $blockage setSoft
  incr blockages
}
puts "macros: $lanes lane pairs, lists at the $::env(LIST_PLACEMENT), $blockages pin-mouth blockages"

source [file join [file dirname [file normalize [info script]]] memory_gates.tcl]
