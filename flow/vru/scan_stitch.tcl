# scan chains of the spine
# the RTL runs chain k from scan_in[k] through chain k of every slice and a lockup latch behind each; here the
# spine flops are put between the last latch and scan_out[k]. The inner chains run out west from the east end and
# back, and are nested: the outermost of them takes the lowest and highest lanes, and each turns further east than
# the one outside it, as soon as it has its share. The outer VRU_SCAN_ONE_WAY chains run one way, east from their
# west end to the port, with their last latch moved next to their first flop, so that the long wire from the last
# slice lies ahead of the latch, where the hop is left out of the bound. Out and back, the four chains that serve the
# west half crossed the sparse stretch between two pairs' stations eight times, more often than its few flops allowed
# on hops of 50 um; one way, they cross it four times. East of its turn or start a chain takes one flop a window on
# each leg, so that it crosses the sparse stretches between the stations on short hops.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# a station or status-return register is legalized into its region after the stitch, so it counts where its
# region puts it: global placement can leave it tens of um outside
proc clamp {value low high} {
  expr {min(max($value, $low), $high)}
}

proc center_x {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set group [$inst getGroup]
  if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
    set area [lindex [[$group getRegion] getBoundaries] 0]
    set x [clamp $x [$area xMin] [$area xMax]]
  }
  return $x
}

proc center_y {inst} {
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set group [$inst getGroup]
  if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
    set area [lindex [[$group getRegion] getBoundaries] 0]
    set y [clamp $y [$area yMin] [$area yMax]]
  }
  return $y
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc hop {a b} {
  expr {abs([center_x $a] - [center_x $b]) + abs([center_y $a] - [center_y $b])}
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst [center_x $inst] [center_y $inst]]
  }
}
set count [llength $flops]

# strays
# a few flops that placement left far outside the spine channel (three survivor-buffer flops beside the end column's
# latches) start chain 0, where the hop from its latch costs nothing, instead of forcing two long hops on a lane
set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set strays {}
set channel {}
foreach flop $flops {
  if {abs([lindex $flop 2] - $middle) > $::env(VRU_SCAN_STRAY) * $units} {
    lappend strays $flop
  } else {
    lappend channel $flop
  }
}
set flops $channel
set chain_count 0
while {[$block findBTerm "scan_out\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
set one_way $::env(VRU_SCAN_ONE_WAY)
if {$one_way < 0 || $one_way >= $chain_count} {
  error "scan stitch: VRU_SCAN_ONE_WAY is $one_way for $chain_count chains; the strays need a chain that starts at the east end"
}
# the strays start the outermost chain that starts at the east end
set stray_chain $one_way

# windows, east to west
set window [expr {20 * $units}]
set east [tcl::mathfunc::max {*}[lmap flop $flops {lindex $flop 1}]]
set windows [dict create]
foreach flop $flops {
  dict lappend windows [expr {($east - [lindex $flop 1]) / $window}] $flop
}

set active {}
set tail [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend active $chain
  dict set left $chain [expr {$count * ($chain + 1) / $chain_count - $count * $chain / $chain_count - ($chain == $stray_chain ? [llength $strays] : 0)}]
  dict set last [list $chain out] $east
  dict set last [list $chain back] $east
  dict set lanes [list $chain out] {}
  dict set lanes [list $chain back] {}
}

# lanes of each window, bottom to top: the out legs from the outermost chain in, then the back legs from the innermost out
# a lane is walked in bands of about 2 um, alternately west and east, and a back lane later in reverse
set band [expr {2 * $units}]
foreach key [lsort -integer [dict keys $windows]] {
  set members [lsort -integer -index 2 [dict get $windows $key]]
  set size [llength $members]
  set legs {}
  foreach chain $active {
    if {$chain >= $one_way} {
      lappend legs [list $chain out]
    }
  }
  foreach chain [lreverse $active] {
    lappend legs [list $chain back]
  }
  set quota [dict create]
  foreach chain $active {
    dict set quota [list $chain out] 0
    dict set quota [list $chain back] 0
  }

  if {$size < [llength $legs]} {
    # too few flops for every leg: the legs that have gone longest without one take them
    set waiting [lsort -integer -decreasing -index 1 [lmap leg $legs {list $leg [dict get $last $leg]}]]
    set taken 0
    foreach entry $waiting {
      set leg [lindex $entry 0]
      set chain [lindex $leg 0]
      if {$taken < $size && [dict get $left $chain] > [dict get $quota [list $chain out]] + [dict get $quota [list $chain back]]} {
        dict set quota $leg 1
        incr taken
      }
    }
  } else {
    set rest $size
    foreach chain $active {
      set out [expr {$chain < $one_way ? 0 : min(1, [dict get $left $chain])}]
      set back [expr {min(1, [dict get $left $chain] - $out)}]
      dict set quota [list $chain out] $out
      dict set quota [list $chain back] $back
      incr rest [expr {-$out - $back}]
    }
    # the innermost chain takes the rest of the window, and the next one what is left when it has its share
    foreach chain [lreverse $active] {
      set take [expr {min($rest, [dict get $left $chain] - [dict get $quota [list $chain out]] - [dict get $quota [list $chain back]])}]
      set out [expr {$chain < $one_way ? 0 : $take / 2}]
      dict incr quota [list $chain out] $out
      dict incr quota [list $chain back] [expr {$take - $out}]
      incr rest -$take
    }
    if {$rest != 0} {
      error "scan stitch: $rest flops of window $key on no chain"
    }
  }

  # a leg that takes one flop here takes the one nearest its last, so that it keeps to its lane where the window's
  # flops lie unevenly, as in the survivor buffer at the east end
  set picked [dict create]
  foreach leg $legs {
    if {[dict get $quota $leg] != 1 || ![dict exists $tail $leg]} continue
    lassign [dict get $tail $leg] tail_x tail_y
    set best 0
    set nearest ""
    set index 0
    foreach flop $members {
      set distance [expr {abs([lindex $flop 1] - $tail_x) + abs([lindex $flop 2] - $tail_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set best $index
      }
      incr index
    }
    dict set picked $leg [list [lindex $members $best]]
    set members [lreplace $members $best $best]
  }

  set start 0
  foreach leg $legs {
    set take [dict get $quota $leg]
    if {[lindex $leg 1] eq "out" && [lindex $leg 0] < $one_way && $take} {
      error "scan stitch: chain [lindex $leg 0] runs one way but got flops on an out leg"
    }
    if {$take == 0} continue
    if {[dict exists $picked $leg]} {
      set part [dict get $picked $leg]
    } else {
      set part [lrange $members $start [expr {$start + $take - 1}]]
      incr start $take
    }
    set chain [lindex $leg 0]
    dict incr left $chain -$take
    dict set last $leg [tcl::mathfunc::min {*}[lmap flop $part {lindex $flop 1}]]

    set low [lindex $part 0 2]
    set span [expr {[lindex $part end 2] - $low + 1}]
    set bands [expr {max(1, round(double($span) / $band))}]
    if {$bands % 2 == 0} {
      incr bands
    }
    # the walk starts from the end of the lane nearer the leg's last flop, which it leaves at the other end; where a
    # leg skips a window, alternating by window would start it at the far end
    set from_top [expr {$key % 2}]
    if {[dict exists $tail $leg]} {
      set tail_y [lindex [dict get $tail $leg] 1]
      set from_top [expr {abs($tail_y - [lindex $part end 2]) < abs($tail_y - $low)}]
    }
    set walk {}
    foreach flop $part {
      set index [expr {min($bands - 1, (([lindex $flop 2] - $low) * $bands) / $span)}]
      if {$from_top} {
        set index [expr {$bands - 1 - $index}]
      }
      lappend walk [list [lindex $flop 0] $index [expr {$index % 2 ? [lindex $flop 1] : -[lindex $flop 1]}]]
    }
    set walk [lsort -integer -index 1 [lsort -integer -index 2 $walk]]
    dict set lanes $leg [concat [dict get $lanes $leg] [list [lmap step $walk {lindex $step 0}]]]
    set end [lindex $walk end 0]
    dict set tail $leg [list [center_x $end] [center_y $end]]
  }
  set remaining {}
  foreach chain $active {
    if {[dict get $left $chain] > 0} {
      lappend remaining $chain
    }
  }
  set active $remaining
}

set orders [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [concat {*}[dict get $lanes [list $chain out]]]
  foreach part [lreverse [dict get $lanes [list $chain back]]] {
    lappend order {*}[lreverse $part]
  }
  if {$chain == $stray_chain && [llength $strays]} {
    set first [lindex $order 0]
    set ranked [lsort -integer -decreasing -index 1 [lmap flop $strays {list [lindex $flop 0] [hop [lindex $flop 0] $first]}]]
    set order [concat [lmap flop $ranked {lindex $flop 0}] $order]
  }
  dict set orders $chain $order
}

# long hops
# where a sparse stretch leaves a hop over the target, a flop of another chain that lies between its ends is moved
# into it, and that chain takes back a flop of this one where both hops stay short, so that every chain keeps its
# length; the first and last flop of each chain stay where they are
proc order_hops {order} {
  set hops {}
  for {set index 0} {$index < [llength $order] - 1} {incr index} {
    lappend hops [hop [lindex $order $index] [lindex $order $index+1]]
  }
  return $hops
}

proc longest_hop {orders} {
  set worst {}
  dict for {chain order} $orders {
    set index 0
    foreach length [order_hops $order] {
      if {$worst eq "" || $length > [lindex $worst 0]} {
        set worst [list $length $chain $index]
      }
      incr index
    }
  }
  return $worst
}

# the cheapest place in a chain for a flop: the largest of the two new hops, and the index it goes after
proc best_insertion {order flop} {
  set best {}
  for {set index 0} {$index < [llength $order] - 1} {incr index} {
    set cost [expr {max([hop [lindex $order $index] $flop], [hop $flop [lindex $order $index+1]])}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $index]
    }
  }
  return $best
}

set hop_target [expr {$::env(VRU_SCAN_HOP_TARGET) * $units}]
set moves 0
for {set round 0} {$round < 40} {incr round} {
  lassign [longest_hop $orders] length chain index
  if {$length <= $hop_target} break
  set order [dict get $orders $chain]
  set from [lindex $order $index]
  set to [lindex $order $index+1]

  # a flop of another chain between the two ends
  set best {}
  dict for {other other_order} $orders {
    for {set at 1} {$at < [llength $other_order] - 1} {incr at} {
      if {$other == $chain && $at >= $index - 1 && $at <= $index + 2} continue
      set flop [lindex $other_order $at]
      set cost [expr {max([hop $from $flop], [hop $flop $to], [hop [lindex $other_order $at-1] [lindex $other_order $at+1]])}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $other $at]
      }
    }
  }
  if {$best eq "" || [lindex $best 0] >= $length} {
    puts "scan stitch: no flop shortens the [format %.1f [expr {double($length) / $units}]] um hop of chain $chain from [$from getName]"
    break
  }
  lassign $best cost other at
  set other_order [dict get $orders $other]
  set flop [lindex $other_order $at]
  if {$other == $chain} {
    # a flop of the same chain moves, which keeps its length
    set order [lreplace $order $at $at]
    set order [linsert $order [expr {$at < $index ? $index : $index + 1}] $flop]
    dict set orders $chain $order
    incr moves
    continue
  }
  set order [linsert $order [expr {$index + 1}] $flop]
  set other_order [lreplace $other_order $at $at]

  # a flop of this chain back into the other one
  set back {}
  for {set at 1} {$at < [llength $order] - 1} {incr at} {
    set candidate [lindex $order $at]
    if {$candidate eq $flop} continue
    set bypass [hop [lindex $order $at-1] [lindex $order $at+1]]
    if {$bypass > $hop_target} continue
    lassign [best_insertion $other_order $candidate] insertion after
    set cost [expr {max($bypass, $insertion)}]
    if {$back eq "" || $cost < [lindex $back 0]} {
      set back [list $cost $at $after]
    }
    if {$cost <= [expr {10 * $units}]} break
  }
  if {$back eq "" || [lindex $back 0] > $hop_target} {
    puts "scan stitch: chain $chain has no flop for chain $other in return"
    break
  }
  lassign $back cost at after
  set candidate [lindex $order $at]
  set order [lreplace $order $at $at]
  set other_order [linsert $other_order [expr {$after + 1}] $candidate]
  dict set orders $chain $order
  dict set orders $other $other_order
  incr moves
}
lassign [longest_hop $orders] length
puts [format "scan stitch: %d flops moved for long hops, longest hop now %.1f um" $moves \
  [expr {double($length) / $units}]]

# stitching
# the last lockup latch, which drove the port in the RTL, drives the first flop and goes next to it, and the port
# takes the last flop
set longest 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [llength [$port_net getITerms]] != 1} {
    error "scan stitch: scan_out\[$chain\] is not driven by one cell alone"
  }
  $driver disconnect
  set net [odb::dbNet_create $block scan_${chain}_0]
  $driver connect $net
  set order [dict get $orders $chain]
  set first [[lindex $order 0] findITerm SI]
  if {[string match DLL* [[[$driver getInst] getMaster] getName]]} {
    [$driver getInst] setLocation {*}[lrange [$first getAvgXY] 1 2]
    [$driver getInst] setPlacementStatus PLACED
  }

  set step 0
  set previous ""
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [output_net [$flop findITerm QN] scan_${chain}_[incr step]]
    if {$previous ne ""} {
      set longest [expr {max($longest, [hop $previous $flop])}]
    }
    set previous $flop
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  $port disconnect
  $port connect $net
  odb::dbNet_destroy $port_net
  puts "scan chain $chain: [llength $order] spine flops"
}

# lockup latches between slices
# each latch goes next to the scan input that it feeds: its data can borrow into the low phase on the long hop
# from the slice before, but from the latch on only the half cycle is left, which functional timing also counts
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vru_slice"} continue
  foreach iterm [$inst getITerms] {
    if {![string match "scan_in*" [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match DLL* [[[$driver getInst] getMaster] getName]]} {
        [$driver getInst] setLocation {*}[lrange [$iterm getAvgXY] 1 2]
        [$driver getInst] setPlacementStatus PLACED
        incr moved
      }
    }
  }
}
puts [format "scan stitch: %d chains, %d spine flops, longest hop between them %.1f um, %d lockup latches next to their slices" \
  $chain_count $count [expr {double($longest) / $units}] $moved]
