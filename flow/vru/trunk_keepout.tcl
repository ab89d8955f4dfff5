# keep-out of the clock trunk (design specification, Trunk keep-out)
# The keep-out is laid around the trunk's routed wires rather than planned ahead: obstructions laid before global
# routing missed most of the trunk, since the global router kept the trunk's nets to no lane, and a wide spacing rule
# sent the trunk off M6. The obstructions stay in the database for the repairs and the ECO.

# rectangles less one hole, each as {x1 y1 x2 y2}
proc trunk_subtract {rects hole} {
  lassign $hole hx1 hy1 hx2 hy2
  set left {}
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    if {$hx1 >= $x2 || $hx2 <= $x1 || $hy1 >= $y2 || $hy2 <= $y1} {
      lappend left $rect
      continue
    }
    if {$hx1 > $x1} {
      lappend left [list $x1 $y1 $hx1 $y2]
    }
    if {$hx2 < $x2} {
      lappend left [list $hx2 $y1 $x2 $y2]
    }
    set cx1 [expr {max($x1, $hx1)}]
    set cx2 [expr {min($x2, $hx2)}]
    if {$hy1 > $y1} {
      lappend left [list $cx1 $y1 $cx2 $hy1]
    }
    if {$hy2 < $y2} {
      lappend left [list $cx1 $hy2 $cx2 $y2]
    }
  }
  return $left
}

# the trunk's nets in two groups: from the clock pin up to the split, and the split
proc trunk_groups {} {
  set trunk {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      lappend trunk $net
    }
  }
  if {![llength $trunk]} {
    error "trunk keep-out: no net with the rule clock_trunk"
  }
  set root ""
  foreach net $trunk {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set input [[[$iterm getInst] findITerm A] getNet]
        if {$input ni $trunk} {
          set root $net
        }
      }
    }
  }
  if {$root eq ""} {
    error "trunk keep-out: no trunk net driven from outside the trunk"
  }
  set before {}
  set net $root
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} break
    lappend before [$net getName]
    set output ""
    foreach iterm [[[lindex $loads 0] getInst] getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "" || $output ni $trunk} break
    set net $output
  }
  set after [lmap net $trunk {expr {[$net getName] in $before ? [continue] : [$net getName]}}]
  list $before $after
}

# clock nets below the taps with at least this many um of wire on M6, the branches that run along the spine
proc trunk_tree_nets {length} {
  set block [ord::get_db_block]
  set least [expr {round($length * [$block getDbUnitsPerMicron])}]
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} continue
    set iterator [odb::dbWireShapeItr]
    $iterator begin [$net getWire]
    set shape [odb::dbShape]
    set total 0
    while {[$iterator next $shape]} {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M6"} {
        incr total [expr {max([$shape xMax] - [$shape xMin] - ([$shape yMax] - [$shape yMin]), 0)}]
      }
    }
    if {$total >= $least} {
      lappend names [$net getName]
    }
  }
  return $names
}

# obstructions around the wires of the nets named in around, less the wires of every net named in kept; returns the
# count of other nets that they hit, which lose their wires
proc trunk_keepout {report around kept} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {round($::env(VRU_TRUNK_GAP) * $dbu)}]
  set reach(M4) [expr {round($::env(VRU_TRUNK_M4_KEEPOUT) * $dbu)}]
  set reach(M6) [expr {round($::env(VRU_TRUNK_M6_KEEPOUT) * $dbu)}]

  # trunk wires
  set nets [concat $around $kept]
  set pins_x {}
  set shapes {}
  set vias {}
  foreach name $nets {
    set net [$block findNet $name]
    set own [expr {$name in $around ? "around" : "kept"}]
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "trunk keep-out: no shape on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      lappend pins_x $x
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "trunk keep-out: [$net getName] has no wire"
    }
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        lappend vias $box
      } else {
        dict lappend shapes [[$shape getTechLayer] getName] $box
        if {$own eq "around" && [[$shape getTechLayer] getName] eq "M6"} {
          lappend guarded $box
        }
      }
    }
  }
  if {![info exists guarded]} {
    error "trunk keep-out: no wire on M6 among $around"
  }

  # bands beside the trunk's M6 wires on M6 and under them on M4, less the trunk's own wires and vias at the
  # layer's spacing, and less a gap at each pin
  set count 0
  foreach layer {M4 M6} {
    set tech_layer [$tech findLayer $layer]
    set spacing [$tech_layer getSpacing]
    # a wire next to an obstruction keeps the layer's spacing from it, so the band stops that much short
    set extent [expr {$reach($layer) - ($layer eq "M6" ? $spacing : 0)}]
    set rects {}
    foreach box $guarded {
      lassign $box x1 y1 x2 y2
      lappend rects [list [expr {$x1 - $extent}] [expr {$y1 - $extent}] [expr {$x2 + $extent}] [expr {$y2 + $extent}]]
    }
    # the trunk keeps its rule's spacing, the end-of-line rules and M4's wide-wire spacing (three times the least)
    # from the obstructions, and on M6 2.5 times the least spacing leaves no room for another wire between them
    set clear [expr {$layer eq "M6" ? $spacing * 5 / 2 : $spacing * 3}]
    set holes {}
    foreach box [concat [expr {[dict exists $shapes $layer] ? [dict get $shapes $layer] : {}}] $vias] {
      lassign $box x1 y1 x2 y2
      lappend holes [list [expr {$x1 - $clear}] [expr {$y1 - $clear}] [expr {$x2 + $clear}] [expr {$y2 + $clear}]]
    }
    foreach x [lsort -integer -unique $pins_x] {
      lappend holes [list [expr {$x - $gap}] -1000000000 [expr {$x + $gap}] 1000000000]
    }
    foreach hole $holes {
      set rects [trunk_subtract $rects $hole]
    }
    foreach rect $rects {
      lassign $rect x1 y1 x2 y2
      if {$x2 - $x1 < $spacing || $y2 - $y1 < $spacing} continue
      odb::dbObstruction_create $block $tech_layer $x1 $y1 $x2 $y2
      incr count
    }
  }

  # nets in the keep-out, from the router's check
  vru_check_routes $report
  set victims {}
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {srcs: net:(\S+) obstruction:} $line -> name] || [regexp {srcs: obstruction: net:(\S+)} $line -> name]} {
      if {$name in $nets} {
        error "trunk keep-out: the trunk's own net $name meets its keep-out"
      }
      dict set victims $name 1
    }
  }
  close $channel
  puts "trunk keep-out: [llength $around] nets guarded, [llength $kept] kept, $count obstructions,\
    [dict size $victims] nets routed again"
  if {![dict size $victims]} {
    return 0
  }

  global_route -start_incremental
  foreach name [dict keys $victims] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "trunk keep-out: no net $name"
    }
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  return [dict size $victims]
}
