source [file dirname [info script]]/read_corners.tcl
source $::env(VRU_LAYOUT_HOOKS)
read_db $::env(VRU_OUT)/placed.odb
read_sdc $::env(VRU_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(VRU_DONT_USE)

set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(VRU_OUT)/reports
file mkdir $reports
set die [$block getDieArea]
set middle [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]

# trunk height
# the stations' band in the middle of the spine channel is kept for their registers, so the trunk's buffers
# stand just north of it
set trunk_y [expr {$middle + $::env(VRU_STATION_BAND) / 2.0 + 1.5}]

# slices by pair
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vru_slice" && [regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
    dict set slices $index $inst
  }
}
set pair_count [expr {[dict size $slices] / 2}]
set taps {}
for {set pair 0} {$pair < $pair_count} {incr pair} {
  set box [[dict get $slices [expr {2 * $pair}]] getBBox]
  lappend taps [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc add_buffer {name x input {output ""}} {
  global block master trunk_y trunk_cells trunk_nets
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $trunk_y]
  $inst setPlacementStatus PLACED
  lappend trunk_cells $name
  # the net is named apart from its driver, since parasitics files share one name map between instances and nets
  if {$output eq ""} {
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    lappend trunk_nets $output
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  return $output
}

# repeaters from one point to another, no further apart than a segment; returns the net at the far end
proc repeat {name from to net} {
  global segment
  set count [expr {int(ceil(abs($to - $from) / $segment)) - 1}]
  for {set step 1} {$step <= $count} {incr step} {
    set net [add_buffer ${name}_$step [expr {$from + ($to - $from) * $step / ($count + 1.0)}] $net]
  }
  return $net
}

# one node of the split
# a node stands midway between the outer taps of its span and drives its two halves alike, so every tap is
# reached over the same count of cells and the same length of wire
proc trunk_split {name first last input} {
  global taps tap_nets
  set x [expr {([lindex $taps $first] + [lindex $taps $last]) / 2.0}]
  if {$first == $last} {
    add_buffer $name $x $input [lindex $tap_nets $first]
    return
  }
  set output [add_buffer $name $x $input]
  set half [expr {($first + $last + 1) / 2}]
  set side 0
  foreach {from to} [list $first [expr {$half - 1}] $half $last] {
    set child [expr {([lindex $taps $from] + [lindex $taps $to]) / 2.0}]
    trunk_split ${name}_$side $from $to [repeat ${name}_${side}_wire $x $child $output]
    incr side
  }
}

# sinks by tap
# each slice hangs on its own pair's tap, and every other sink on the nearest tap along the spine
set clock_port [$block findBTerm clk]
set source [$clock_port getNet]
set sinks {}
foreach iterm [$source getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "vru_slice"} {
    regexp {\[(\d+)\\?\]} [$inst getName] -> index
    set pair [expr {$index / 2}]
  } else {
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pair 0
    for {set other 1} {$other < $pair_count} {incr other} {
      if {abs($x - [lindex $taps $other]) < abs($x - [lindex $taps $pair])} {
        set pair $other
      }
    }
  }
  dict lappend sinks $pair $iterm
}
set tap_nets {}
for {set pair 0} {$pair < $pair_count} {incr pair} {
  set net [odb::dbNet_create $block clk_tap_$pair]
  $net setSigType CLOCK
  foreach iterm [dict get $sinks $pair] {
    $iterm disconnect
    $iterm connect $net
  }
  lappend tap_nets $net
  puts "clock tap $pair: [llength [dict get $sinks $pair]] sinks"
}

# trunk
# from a buffer next to the west pin along the spine to the block's centre, then split down to the taps
set master [$db findMaster $::env(VRU_CLOCK_BUFFER)]
set segment $::env(VRU_TRUNK_SEGMENT)
set trunk_cells {}
set trunk_nets {}
set pin_x [expr {[ord::dbu_to_microns [lindex [$clock_port getFirstPinLocation] 0]] + 2}]
set centre [expr {([lindex $taps 0] + [lindex $taps end]) / 2.0}]
set entry [add_buffer clk_entry $pin_x $source]
trunk_split clk_split 0 [expr {$pair_count - 1}] [repeat clk_trunk $pin_x $centre $entry]

global_connect
detailed_placement
foreach name $trunk_cells {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
}
puts "clock trunk: [llength $trunk_cells] buffers, [llength $trunk_nets] nets, taps at $taps um"

# trunk wires
# the trunk runs on M6 along the spine at twice the width and spacing
create_ndr -name clock_trunk -width {M6 *2} -spacing {M6 *2}
set names {}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
  lappend names [$net getName]
}
vru_hold_layers $names M6-M6
set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets $names]

# trees below the taps
# the slices' views carry their own insertion, so the tree puts the spine's registers that much after the
# slices' clock pins
clock_tree_synthesis -clk_nets [lmap net $tap_nets {$net getName}] -buf_list $::env(VRU_TREE_BUFFERS) \
  {*}$::env(VRU_CTS_ARGS)
global_connect
detailed_placement

# branches to the stations
# every net from a tap down to a station register gets twice the spacing, so that the stations' launch and capture
# clocks see little coupling in the spine channel; the width stays, since the layers' width tables have no double
# width (the trunk's wide rule is drawn tapered)
proc station_branches {net} {
  set station 0
  set nets {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|DLL|DHL)} $master]} {
      if {[regexp $::env(VRU_CLOCK_STATION_PATTERN) [$inst getName]]} {
        set station 1
      }
      continue
    }
    if {$master eq "vru_slice"} continue
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lassign [station_branches [$pin getNet]] below below_nets
        if {$below} {
          set station 1
          lappend nets {*}$below_nets
        }
      }
    }
  }
  if {$station} {
    lappend nets $net
  }
  list $station $nets
}

create_ndr -name clock_branch -spacing {M2 *2 M3 *2 M4 *2 M5 *2 M6 *2 M7 *2}
set branches {}
foreach net $tap_nets {
  lappend branches {*}[lindex [station_branches $net] 1]
}
foreach net $branches {
  assign_ndr -ndr clock_branch -net [$net getName]
}
puts "clock branches: [llength $branches] nets from the taps to the stations"

# port budgets after the tree
# the budgets count from the mean clock arrival, which exists only once the tree is built
set ::clock_tree_built 1
read_sdc $::env(VRU_SDC)
estimate_parasitics -placement
report_checks -path_delay max -scene slow -format slack_only > $reports/cts_before_repair.txt
report_checks -path_delay min -scene fast -format slack_only >> $reports/cts_before_repair.txt

# repair
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $::env(VRU_HOLD_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement

source [file dirname [info script]]/report.tcl
report_stage cts

write_db $::env(VRU_OUT)/cts.odb
