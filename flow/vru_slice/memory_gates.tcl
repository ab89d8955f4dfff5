# memory clock gates
# the gates of each memory are held in a small region just outside the mouth of its clock pins, so that their output
# wires stay a few microns long and the tree reaches the gates, not the pins; a tile-buffer macro's two clock pins
# lie 0.1 um apart, so its two gates share one region
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set mouth [expr {round($::env(MACRO_PIN_KEEPOUT) * $unit)}]
set depth [expr {round($::env(MEMORY_GATE_DEPTH) * $unit)}]
set half_height [expr {round($::env(MEMORY_GATE_HEIGHT) * $unit / 2)}]

set memories {}
foreach inst [$block getInsts] {
  if {![string match $::env(MEMORY_GATE_CELLS) [[$inst getMaster] getName]]} {
    continue
  }
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] getType] eq "BLOCK"} {
      dict lappend memories [[$load getInst] getName] [list $inst $load]
    }
  }
}

set gates 0
dict for {name loads} $memories {
  set memory [[$block findInst $name] getBBox]
  set pin_y 0
  foreach load $loads {
    set pin [[lindex $load 1] getBBox]
    set pin_y [expr {$pin_y + ([$pin yMin] + [$pin yMax]) / 2 / [llength $loads]}]
  }
  if {abs([$pin xMin] - [$memory xMin]) < abs([$pin xMax] - [$memory xMax])} {
    set east [expr {[$memory xMin] - $mouth}]
    set west [expr {$east - $depth}]
  } else {
    set west [expr {[$memory xMax] + $mouth}]
    set east [expr {$west + $depth}]
  }

  set region [odb::dbRegion_create $block "memory_gates_$name"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $west [expr {$pin_y - $half_height}] $east [expr {$pin_y + $half_height}]
  set group [odb::dbGroup_create $region "memory_gates_$name"]
  foreach load $loads {
    $group addInst [lindex $load 0]
    incr gates
  }
}
if {$gates != $::env(MEMORY_GATE_COUNT)} {
  error "memory gates: $gates found next to a memory clock pin, $::env(MEMORY_GATE_COUNT) expected"
}
puts "memory gates: $gates in [dict size $memories] regions of [expr {double($depth) / $unit}] by [expr {2.0 * $half_height / $unit}] um at the memories' clock pins"
