# scan chains
# chain k runs from scan_in[k] east through the spine flops and chain k of every slice in pair order to scan_out[k];
# the spine flops between two pairs are cut into one band a chain by height and ordered west to east
set block [ord::get_db_block]
set db [ord::get_db]
set lockup_master [$db findMaster $::env(VRU_LOCKUP_CELL)]
set clock_net [$block findNet clk]

proc center_x {inst} {
  set box [$inst getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

proc center_y {inst} {
  set box [$inst getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# a lockup latch, open while the clock is low, holds each word across a change of level for half a cycle
proc lockup {net name location} {
  global block lockup_master clock_net
  set latch [odb::dbInst_create $block $lockup_master $name]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect $clock_net
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  return [output_net [$latch findITerm Q] ${name}_q]
}

# slices and spine flops
set slices {}
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "vru_slice"} {
    regexp {\[(\d+)\\?\]} [$inst getName] -> index
    dict set slices $index $inst
  } elseif {[string match SDFH* $master]} {
    lappend flops $inst
  }
}
set pair_count [expr {[dict size $slices] / 2}]
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}

# segments between pairs, split into bands
set bounds {}
for {set pair 0} {$pair < $pair_count} {incr pair} {
  lappend bounds [center_x [dict get $slices [expr {2 * $pair}]]]
}
set segments [lrepeat [expr {$pair_count + 1}] {}]
foreach flop $flops {
  set segment 0
  foreach bound $bounds {
    if {[center_x $flop] > $bound} { incr segment }
  }
  lset segments $segment [concat [lindex $segments $segment] [list $flop]]
}
set bands {}
for {set segment 0} {$segment <= $pair_count} {incr segment} {
  set by_height [lsort -command {apply {{a b} {expr {[center_y $a] - [center_y $b]}}}} [lindex $segments $segment]]
  set count [llength $by_height]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$count * $chain / $chain_count}]
    set last [expr {$count * ($chain + 1) / $chain_count - 1}]
    set band [lsort -command {apply {{a b} {expr {[center_x $a] - [center_x $b]}}}} [lrange $by_height $first $last]]
    dict set bands $segment $chain $band
  }
}

# stitching
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set step 0
  for {set segment 0} {$segment <= $pair_count} {incr segment} {
    foreach flop [dict get $bands $segment $chain] {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $net
      set net [output_net [$flop findITerm QN] scan_${chain}_[incr step]]
    }
    if {$segment == $pair_count} break
    foreach index [list [expr {2 * $segment}] [expr {2 * $segment + 1}]] {
      set slice [dict get $slices $index]
      set pin [$slice findITerm "scan_in\[$chain\]"]
      $pin disconnect
      set location [lrange [$pin getAvgXY] 1 2]
      set net [lockup $net scan_lockup_${chain}_[incr step] $location]
      incr latches
      $pin connect $net
      set pin [$slice findITerm "scan_out\[$chain\]"]
      set location [lrange [$pin getAvgXY] 1 2]
      set net [output_net $pin scan_${chain}_[incr step]]
    }
    set net [lockup $net scan_lockup_${chain}_[incr step] $location]
    incr latches
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  $port disconnect
  $port connect $net
}
puts "scan stitch: $chain_count chains, [llength $flops] flops, $latches lockup latches"

# ties and buffers that held the unstitched scan pins low now drive nothing
proc idle {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      return 0
    }
  }
  return 1
}

set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {[regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]] && [idle $inst]} {
      odb::dbInst_destroy $inst
      incr removed
      set found 1
    }
  }
}
puts "scan stitch: $removed idle ties and buffers removed"
