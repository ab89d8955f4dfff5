# scan chains
# chain k runs from scan_in[k] to scan_out[k] through one stripe of the flops, cut by x into stripes of equal
# count and taken in the order of the scan_in pins; each stripe is walked in columns, down one and up the next
set block [ord::get_db_block]
set column_width [expr {$::env(SCAN_COLUMN_WIDTH) * [$block getDbUnitsPerMicron]}]
set window [expr {$::env(SCAN_WINDOW) * [$block getDbUnitsPerMicron]}]

# clock branch of a flop: the clock gate that drives it, or none
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        return [[$iterm getInst] getName]
      }
    }
  }
  return ""
}

proc scan_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# chains, west to east by their input pins
set chains {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set pin [$block findBTerm "scan_in\[$index\]"]
  lappend chains [list $index [lindex [$pin getFirstPinLocation] 1]]
}
set chains [lsort -integer -index 1 $chains]
set chain_count [llength $chains]
if {$chain_count == 0} {
  error "scan stitch: no scan_in ports"
}

# flops, west to east
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "scan stitch: [$inst getName] is not placed"
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [clock_branch $inst]]
}
set flops [lsort -integer -index 1 $flops]
set flop_count [llength $flops]

set total_wire 0
for {set stripe 0} {$stripe < $chain_count} {incr stripe} {
  set chain [lindex $chains $stripe 0]
  set members [lrange $flops [expr {$stripe * $flop_count / $chain_count}] \
    [expr {($stripe + 1) * $flop_count / $chain_count - 1}]]

  # columns of the stripe, an even number so that the chain ends at the edge where it began
  set left [lindex $members 0 1]
  set width [expr {[lindex $members end 1] - $left + 1}]
  set columns [expr {max(2, 2 * round($width / (2 * $column_width)))}]
  set columns_members [lrepeat $columns {}]
  foreach member $members {
    set column [expr {min($columns - 1, int(($columns * ([lindex $member 1] - $left)) / $width))}]
    lset columns_members $column [concat [lindex $columns_members $column] [list $member]]
  }
  # within a window of each column the flops go by clock branch, ungated first, so that the chain changes
  # branch of the clock tree about once a window and hold repair has few hops between branches to pad
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set windows {}
    foreach member [lindex $columns_members $column] {
      dict lappend windows [expr {int([lindex $member 2] / $window)}] $member
    }
    set keys [lsort -integer [dict keys $windows]]
    if {$column % 2 == 0} {
      set keys [lreverse $keys]
      set direction -decreasing
    } else {
      set direction -increasing
    }
    foreach key $keys {
      set sorted [lsort -integer $direction -index 2 [dict get $windows $key]]
      lappend order {*}[lsort -index 3 $sorted]
    }
  }

  # scan_in to the first SI, each QN to the next SI, the last QN to scan_out
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set previous {}
  foreach member $order {
    lassign $member inst x y
    [$inst findITerm SI] connect $net
    if {$previous ne ""} {
      set total_wire [expr {$total_wire + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
    set net [scan_net [$inst findITerm QN] "scan_chain_${chain}_[$inst getName]"]
  }

  # the RTL ties scan_out low; that tie goes once nothing else reads it
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set readers 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr readers
      }
    }
    if {$readers == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $net
  puts "scan chain $chain: [llength $order] flops in $columns columns"
}
puts [format "scan stitch: %d flops, %.0f um of chain wire" $flop_count \
  [expr {double($total_wire) / [$block getDbUnitsPerMicron]}]]
