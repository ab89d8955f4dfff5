# spine hops as repeated wires
# Every connection from a station register, or from the east end's pass-two request register, to a pin at least
# VRU_HOP_MIN_LENGTH away through buffers and inverters alone is rebuilt as a chain of VRU_HOP_REPEATER cells, the
# first next to the register and the others VRU_HOP_SPACING apart, with the original inversion count kept. The
# repeaters and the wires between them are held against repair; the last wire is not, so that hold repair can still
# pad the capture side.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set hop_master [[ord::get_db] findMaster $::env(VRU_HOP_REPEATER)]
set hop_spacing [expr {$::env(VRU_HOP_SPACING) * $units}]
set hop_min [expr {$::env(VRU_HOP_MIN_LENGTH) * $units}]
set hop_cluster [expr {$::env(VRU_HOP_CLUSTER) * $units}]

proc hop_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

proc hop_repeater_cell {inst} {
  regexp {^(INV|BUF)x} [[$inst getMaster] getName]
}

proc hop_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# sinks through buffers and inverters, each with its inversion count and the cells ahead of it
proc hop_sinks {net parity path} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[hop_repeater_cell $inst]} {
      set output [hop_output $inst]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set inverting [string match INV* [[$inst getMaster] getName]]
      lappend sinks {*}[hop_sinks [$output getNet] [expr {($parity + $inverting) % 2}] [concat $path [list $inst]]]
    } else {
      lappend sinks [list $iterm $parity $path]
    }
  }
  return $sinks
}

# launch registers
set launches {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp $::env(VRU_HOP_LAUNCH_PATTERN) $name] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    lappend launches $inst
  }
}
if {![llength $launches]} {
  error "spine hops: no launch register matches $::env(VRU_HOP_LAUNCH_PATTERN)"
}

set hop_count 0
set repeaters {}
set held_nets {}
set touched {}
set report [open $::env(VRU_OUT)/reports/spine_hops.tsv w]
puts $report "launch\tsink\tlength_um\trepeaters\tremoved"
foreach launch $launches {
  set output [hop_output $launch]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set source [$output getNet]
  lassign [hop_location $output] x0 y0
  set far {}
  foreach sink [hop_sinks $source 0 {}] {
    set iterm [lindex $sink 0]
    if {[[[$iterm getInst] getMaster] getName] eq "vru_slice"} continue
    lassign [hop_location $iterm] x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) >= $hop_min} {
      lappend far $sink
    }
  }

  # far loads of one inversion count that lie close together share a chain; a register with more groups than
  # VRU_HOP_MAX_CHAINS (a reset, say) is a tree and not a hop
  set groups {}
  foreach sink [lsort -integer -index 3 [lmap sink $far {linsert $sink end [lindex [hop_location [lindex $sink 0]] 0]}]] {
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set group [lindex $groups $index]
      lassign [lindex $group 0] first_iterm first_parity
      lassign [hop_location $first_iterm] gx gy
      lassign [hop_location [lindex $sink 0]] sx sy
      if {$first_parity == [lindex $sink 1] && abs($sx - $gx) + abs($sy - $gy) <= $hop_cluster} {
        lset groups $index [linsert $group end $sink]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $sink]
    }
  }
  if {[llength $groups] > $::env(VRU_HOP_MAX_CHAINS)} {
    puts $report "[$launch getName]\t[llength $far] far sinks in [llength $groups] groups\t\t\t"
    continue
  }

  foreach group $groups {
    set parity [lindex $group 0 1]
    set x1 0
    set y1 0
    foreach sink $group {
      lassign [hop_location [lindex $sink 0]] sx sy
      set x1 [expr {$x1 + $sx / double([llength $group])}]
      set y1 [expr {$y1 + $sy / double([llength $group])}]
    }
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]

    # repeater count nearest the spacing, with the path's inversion count
    set count [expr {max(1, int(round($length / $hop_spacing)))}]
    if {$count % 2 != $parity} {
      incr count [expr {$length > $count * $hop_spacing ? 1 : -1}]
      if {$count < 1} {
        set count 2
      }
    }

    # chain from the launch net to the group
    foreach sink $group {
      [lindex $sink 0] disconnect
    }
    set net $source
    for {set step 0} {$step < $count} {incr step} {
      set name spine_hop_${hop_count}_$step
      set inst [odb::dbInst_create $block $hop_master $name]
      set fraction [expr {double($step) / $count}]
      $inst setLocation [expr {int($x0 + ($x1 - $x0) * $fraction)}] [expr {int($y0 + ($y1 - $y0) * $fraction)}]
      $inst setPlacementStatus PLACED
      set next [odb::dbNet_create $block spine_hop_wire_${hop_count}_$step]
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          $pin connect $net
        } elseif {[$pin isOutputSignal]} {
          $pin connect $next
        }
      }
      lappend repeaters $name
      if {$step < $count - 1} {
        lappend held_nets [$next getName]
      }
      set net $next
    }
    set removed_cells 0
    foreach sink $group {
      lassign $sink iterm parity path
      $iterm connect $net
      foreach cell $path {
        dict set touched [$cell getName] 1
      }
      incr removed_cells [llength $path]
    }
    set sink_names [lmap sink $group {string cat [[[lindex $sink 0] getInst] getName] / [[[lindex $sink 0] getMTerm] getName]}]
    puts $report [format "%s\t%s\t%.1f\t%d\t%d" [$launch getName] [join $sink_names " "] \
      [expr {$length / $units}] $count $removed_cells]
    incr hop_count
  }
}

# generic buffers left without a load
proc hop_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach name [dict keys $touched] {
    set inst [$block findInst $name]
    set output [hop_output $inst]
    set net [$output getNet]
    if {$net ne "NULL" && [hop_loads $net]} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    dict unset touched $name
    incr removed
    set changed 1
  }
}
close $report

if {!$hop_count} {
  error "spine hops: no hop of $::env(VRU_HOP_MIN_LENGTH) um or more from [llength $launches] launch registers"
}
set_dont_touch [get_cells $repeaters]
set_dont_touch [get_nets $held_nets]
puts "spine hops: $hop_count hops from [llength $launches] registers, [llength $repeaters] repeaters,\
  $removed generic cells removed"
