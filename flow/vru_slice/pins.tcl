# pins
# every port is on the north edge, which faces the spine: the clock in the middle, the pair of pins of scan chain k
# at the middle of the k-th eighth, and the other ports in the order of PIN_ORDER, west to east
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set top [expr {double([$die yMax]) / $unit}]
set west [expr {double([$core xMin]) / $unit + $::env(PIN_MARGIN)}]
set east [expr {double([$core xMax]) / $unit - $::env(PIN_MARGIN)}]

proc bit_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} {
    return $index
  }
  return 0
}

# ports by group
set placed {}
set ordered {}
foreach pattern $::env(PIN_ORDER) {
  set group {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && $name ni $placed && $name ni $group} {
      lappend group $name
    }
  }
  set group [lsort -command {apply {{a b} {expr {[bit_index $a] - [bit_index $b]}}}} $group]
  lappend ordered {*}$group
  lappend placed {*}$group
}
set chains {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  lappend chains $index
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {$name ni $placed && $name ne "clk" && ![regexp {^scan_(in|out)\[} $name]} {
    error "pins: $name is in no group of PIN_ORDER"
  }
}

# slots
set count [expr {[llength $ordered] + 1 + 2 * [llength $chains]}]
set pitch [expr {($east - $west) / $count}]
set free {}
for {set slot 0} {$slot < $count} {incr slot} {
  lappend free $slot
}
proc take_slot {target} {
  upvar free free
  set best [lindex $free 0]
  foreach slot $free {
    if {abs($slot - $target) < abs($best - $target)} {
      set best $slot
    }
  }
  set free [lsearch -all -inline -not -exact $free $best]
  return $best
}
set position [dict create clk [take_slot [expr {$count / 2}]]]
foreach chain $chains {
  set target [expr {($chain + 0.5) * $count / [llength $chains]}]
  dict set position "scan_in\[$chain\]" [take_slot [expr {$target - 0.5}]]
  dict set position "scan_out\[$chain\]" [take_slot [expr {$target + 0.5}]]
}
foreach name $ordered {
  dict set position $name [lindex $free 0]
  set free [lrange $free 1 end]
}

dict for {name slot} $position {
  place_pin -pin_name $name -layer $::env(PIN_LAYER) -location [list [expr {$west + ($slot + 0.5) * $pitch}] $top] \
    -pin_size $::env(PIN_SIZE) -force_to_die_boundary
}
puts [format "pins: %d on the north edge, %.3f um apart" $count $pitch]
