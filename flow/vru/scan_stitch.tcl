# scan chains of the spine
# the RTL runs chain k from scan_in[k] through chain k of every slice and a lockup latch behind each; here the
# spine flops are cut into one band a chain by height and put between the last latch and scan_out[k], out west
# along the lower half of the band and back east along the upper half, so no hop crosses the spine's length
set block [ord::get_db_block]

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

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set chain_count 0
while {[$block findBTerm "scan_out\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}

# bands
set by_height [lsort -command {apply {{a b} {expr {[center_y $a] - [center_y $b]}}}} $flops]
set count [llength $by_height]
set bands {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set band [lrange $by_height [expr {$count * $chain / $chain_count}] [expr {$count * ($chain + 1) / $chain_count - 1}]]
  set half [expr {[llength $band] / 2}]
  set out [lsort -decreasing -command {apply {{a b} {expr {[center_x $a] - [center_x $b]}}}} [lrange $band 0 [expr {$half - 1}]]]
  set back [lsort -command {apply {{a b} {expr {[center_x $a] - [center_x $b]}}}} [lrange $band $half end]]
  dict set bands $chain [concat $out $back]
}

# stitching
# the last lockup latch, which drove the port in the RTL, drives the first flop, and the port takes the last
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
  set step 0
  foreach flop [dict get $bands $chain] {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [output_net [$flop findITerm QN] scan_${chain}_[incr step]]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  $port disconnect
  $port connect $net
  odb::dbNet_destroy $port_net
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
puts "scan stitch: $chain_count chains, $count spine flops, $moved lockup latches next to their slices"
