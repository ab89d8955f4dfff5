set block [ord::get_db_block]
set db [ord::get_db]
set die [$block getDieArea]
set middle [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]

proc center {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# one buffer and its output net, placed for detailed placement to legalize
proc new_buffer {name master x y} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  # nets are named apart from their drivers, since parasitics files share one name map between instances and nets
  list $inst [odb::dbNet_create $block ${name}_out]
}

proc add_buffer {name master x y input} {
  lassign [new_buffer $name $master $x $y] inst output
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  return $output
}

# sinks
# the net must still run straight from the pin to every scan flop, clock gate and slice
set port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
set source [$port getNet]
set sinks {}
foreach iterm [$source getITerms] {
  if {![$iterm isInputSignal]} {
    error "scan enable tree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] drives $::env(SCAN_ENABLE_PORT)"
  }
  if {[[[$iterm getInst] getMaster] getName] ne "vru_slice" && [[$iterm getMTerm] getName] ne "SE"} {
    error "scan enable tree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is no scan enable pin"
  }
  lappend sinks $iterm
}

# pairs
# each slice belongs to its own pair, and every spine sink to the pair whose slices' middle is nearest along the spine
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vru_slice" && [regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
    dict set slices $index $inst
  }
}
set pair_count [expr {[dict size $slices] / 2}]
set middles {}
for {set pair 0} {$pair < $pair_count} {incr pair} {
  lappend middles [lindex [center [dict get $slices [expr {2 * $pair}]]] 0]
}
set spine_sinks {}
set slice_sinks {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "vru_slice"} {
    regexp {\[(\d+)\\?\]} [$inst getName] -> index
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    dict lappend slice_sinks [expr {$index / 2}] [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    continue
  }
  lassign [center $inst] x y
  set pair 0
  for {set other 1} {$other < $pair_count} {incr other} {
    if {abs($x - [lindex $middles $other]) < abs($x - [lindex $middles $pair])} {
      set pair $other
    }
  }
  dict lappend spine_sinks $pair [list $iterm $x $y]
}

foreach iterm $sinks {
  $iterm disconnect
}

# loads cut into groups, west to east, each behind a buffer at its centre; returns {input x y} of every buffer
proc group_loads {prefix master loads groups} {
  set loads [lsort -real -index 1 $loads]
  set inputs {}
  for {set group 0} {$group < $groups} {incr group} {
    set part [lrange $loads [expr {[llength $loads] * $group / $groups}] [expr {[llength $loads] * ($group + 1) / $groups - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 1}]] / [llength $part]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 2}]] / [llength $part]}]
    lassign [new_buffer ${prefix}_$group $master $x $y] inst net
    foreach load $part {
      [lindex $load 0] connect $net
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      } elseif {[$iterm isInputSignal]} {
        lappend inputs [list $iterm $x $y]
      }
    }
  }
  return $inputs
}

# leaves and twigs
# a pair's spine sinks go behind leaves of at most VRU_SCAN_ENABLE_FANOUT pins, and the leaves behind as many twigs
# as each twig has leaves, so that the branch net stays short; leaves and twigs are left to repair like any other net
set master [$db findMaster $::env(VRU_SCAN_ENABLE_LEAF)]
set branch_loads {}
set branch_x {}
set leaf_count 0
set twig_count 0
for {set pair 0} {$pair < $pair_count} {incr pair} {
  set spine [dict get $spine_sinks $pair]
  set leaves [group_loads scan_en_leaf_$pair $master $spine \
    [expr {int(ceil([llength $spine] / double($::env(VRU_SCAN_ENABLE_FANOUT))))}]]
  set twigs [group_loads scan_en_twig_$pair $master $leaves [expr {int(ceil(sqrt([llength $leaves])))}]]
  incr leaf_count [llength $leaves]
  incr twig_count [llength $twigs]
  set loads [concat $twigs [dict get $slice_sinks $pair]]
  dict set branch_loads $pair [lmap load $loads {lindex $load 0}]
  # the branch stands midway along the span of its loads: on the pair's middle where the spine's registers lie
  # evenly, and further east at pair 3, whose survivor buffer fills the east end
  set xs [lmap load $loads {lindex $load 1}]
  lappend branch_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
}

# trunk
# a driver next to the pin, then repeaters evenly spaced along the spine, no further apart than a segment, as far as
# the easternmost branch; each branch takes the trunk net that passes it. The trunk runs south of the stations' band,
# since the clock trunk has the north side.
set master [$db findMaster $::env(VRU_SCAN_ENABLE_BUFFER)]
set segment $::env(VRU_SCAN_ENABLE_SEGMENT)
set trunk_y [expr {$middle - $::env(VRU_STATION_BAND) / 2.0 - 1.5}]
lassign [lrange [$port getFirstPinLocation] end-1 end] pin_x pin_y
set pin_x [expr {[ord::dbu_to_microns $pin_x] + 2}]
set pin_y [ord::dbu_to_microns $pin_y]
set trunk_cells scan_en_entry
set trunk_nets [list [add_buffer scan_en_entry $master $pin_x $pin_y $source]]
set east [tcl::mathfunc::max {*}$branch_x]
set count [expr {int(ceil(($east - $pin_x) / $segment))}]
set pitch [expr {($east - $pin_x) / $count}]
for {set step 1} {$step < $count} {incr step} {
  set name scan_en_trunk_$step
  lappend trunk_cells $name
  lappend trunk_nets [add_buffer $name $master [expr {$pin_x + $step * $pitch}] $trunk_y [lindex $trunk_nets end]]
}

# branches
set branch_master [$db findMaster $::env(VRU_SCAN_ENABLE_BRANCH)]
for {set pair 0} {$pair < $pair_count} {incr pair} {
  set x [lindex $branch_x $pair]
  set step [expr {min($count - 1, int(($x - $pin_x) / $pitch))}]
  set name scan_en_branch_$pair
  lappend trunk_cells $name
  set net [add_buffer $name $branch_master $x $trunk_y [lindex $trunk_nets $step]]
  foreach iterm [dict get $branch_loads $pair] {
    $iterm connect $net
  }
  lappend trunk_nets $net
  puts [format "scan enable branch %d at %.1f um: %d loads, on trunk net %d" $pair $x [llength [dict get $branch_loads $pair]] $step]
}
puts [format "scan enable tree: %d trunk and branch buffers, %d twigs, %d leaves, repeaters every %.1f um" \
  [llength $trunk_cells] $twig_count $leaf_count $pitch]

# trunk wires and protection
# the trunk keeps to M6 along the spine, and the branches to M5 to M7, since a branch left to the router took M2 in
# a first trial and reached 1 ns of slew at its far end; the cells and nets of both are kept from repair
set names [lmap net $trunk_nets {$net getName}]
vru_hold_layers [lrange $names 0 [expr {$count - 1}]] M6-M6
vru_hold_layers [lrange $names $count end] M5-M7
set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets $names]
