# long scan hops after the repairs
# the stitch orders the spine's flops where global placement left them, and legalization and repair then move
# some station registers by up to 20 um; a hop that grew over the target takes a flop that lies between its ends,
# from another chain or further along its own, and a chain that gave one takes one back where both its hops stay
# short, so that every chain keeps its length
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set target [expr {$::env(VRU_SCAN_HOP_TARGET) * $units}]

proc flop_center {inst} {
  if {![info exists ::flop_centers($inst)]} {
    set box [$inst getBBox]
    set ::flop_centers($inst) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $::flop_centers($inst)
}

proc hop_length {a b} {
  lassign [flop_center $a] ax ay
  lassign [flop_center $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc is_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# the cell that drives a net, through buffers and inverters
proc source_cell {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      return $driver
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

proc output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] scan_hop_[$flop getId]]
    $iterm connect $net
  }
  return $net
}

proc follow {flop previous} {
  set iterm [$flop findITerm SI]
  $iterm disconnect
  $iterm connect [output_net $previous]
}

# chains, from scan_out back to the latch behind the last slice
set orders [dict create]
set chain 0
while {[set port [$block findBTerm "scan_out\[$chain\]"]] ne "NULL"} {
  set order {}
  set cell [source_cell [$port getNet]]
  while {$cell ne "" && [is_flop $cell]} {
    set order [linsert $order 0 $cell]
    set cell [source_cell [[$cell findITerm SI] getNet]]
  }
  if {$cell eq "" || ![string match DLL* [[$cell getMaster] getName]] || [llength $order] < 3} {
    error "scan hops: chain $chain does not run from a lockup latch through the spine's flops to scan_out ([llength $order] flops, then [expr {$cell eq "" ? "no driver" : [[$cell getMaster] getName]}])"
  }
  dict set orders $chain $order
  incr chain
}

proc worst_hop {orders} {
  set worst {}
  dict for {chain order} $orders {
    for {set index 0} {$index < [llength $order] - 1} {incr index} {
      set length [hop_length [lindex $order $index] [lindex $order $index+1]]
      if {$worst eq "" || $length > [lindex $worst 0]} {
        set worst [list $length $chain $index]
      }
    }
  }
  return $worst
}

set moves 0
for {set round 0} {$round < 40} {incr round} {
  lassign [worst_hop $orders] length chain index
  if {$length <= $target} break
  set order [dict get $orders $chain]
  set from [lindex $order $index]
  set to [lindex $order $index+1]

  # a flop between the two ends, whose own neighbours then meet
  set best {}
  dict for {other other_order} $orders {
    for {set at 1} {$at < [llength $other_order] - 1} {incr at} {
      if {$other == $chain && $at >= $index - 1 && $at <= $index + 2} continue
      set flop [lindex $other_order $at]
      set cost [expr {max([hop_length $from $flop], [hop_length $flop $to],
        [hop_length [lindex $other_order $at-1] [lindex $other_order $at+1]])}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $other $at]
      }
    }
  }
  if {$best eq "" || [lindex $best 0] >= $length} {
    puts [format "scan hops: no flop shortens the %.1f um hop of chain %d after %s" [expr {double($length) / $units}] \
      $chain [$from getName]]
    break
  }
  lassign $best cost other at
  set other_order [dict get $orders $other]
  set flop [lindex $other_order $at]
  follow [lindex $other_order $at+1] [lindex $other_order $at-1]
  set other_order [lreplace $other_order $at $at]
  if {$other == $chain} {
    set order $other_order
    set index [lsearch -exact $order $from]
  }
  follow $flop $from
  follow $to $flop
  set order [linsert $order [expr {$index + 1}] $flop]
  dict set orders $chain $order
  if {$other != $chain} {
    dict set orders $other $other_order
  }
  incr moves
  if {$other == $chain} continue

  # one flop of this chain back into the other, where both of its hops and the gap it leaves stay under the target
  set back {}
  for {set at 1} {$at < [llength $order] - 1} {incr at} {
    set candidate [lindex $order $at]
    if {$candidate eq $flop} continue
    set gap [hop_length [lindex $order $at-1] [lindex $order $at+1]]
    if {$gap > $target} continue
    for {set after 0} {$after < [llength $other_order] - 1} {incr after} {
      set cost [expr {max($gap, [hop_length [lindex $other_order $after] $candidate],
        [hop_length $candidate [lindex $other_order $after+1]])}]
      if {$back eq "" || $cost < [lindex $back 0]} {
        set back [list $cost $at $after]
      }
    }
    if {[lindex $back 0] <= $target / 4} break
  }
  if {$back eq "" || [lindex $back 0] > $target} {
    error "scan hops: chain $chain has no flop to give back to chain $other"
  }
  lassign $back cost at after
  set candidate [lindex $order $at]
  follow [lindex $order $at+1] [lindex $order $at-1]
  set order [lreplace $order $at $at]
  follow $candidate [lindex $other_order $after]
  follow [lindex $other_order $after+1] $candidate
  set other_order [linsert $other_order [expr {$after + 1}] $candidate]
  dict set orders $chain $order
  dict set orders $other $other_order
  incr moves
}
lassign [worst_hop $orders] length
puts [format "scan hops: %d flops moved, longest hop between the spine's flops %.1f um" $moves \
  [expr {double($length) / $units}]]
