source $::env(SPARE_HOOKS)
if {[info exists ::env(SPARE_LIBS)]} {
  foreach lib $::env(SPARE_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(SPARE_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]
set reports $::env(SPARE_REPORTS)
file mkdir $reports

proc um {value} {
  return [expr {$value / double($::unit)}]
}

proc dbu {value} {
  return [expr {round($value * $::unit)}]
}

proc is_filler {master} {
  return [expr {[$master getType] eq "CORE_SPACER"}]
}

# start cells and their places
set start {}
foreach inst [$block getInsts] {
  if {[is_filler [$inst getMaster]]} continue
  dict set start [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
puts "spares: [dict size $start] start cells besides fillers"

# the routes of the touched nets are made again at the end of the session
set_routing_layers -signal $::env(SPARE_BOTTOM_LAYER)-$::env(SPARE_TOP_LAYER)
global_route -start_incremental
set fillers 0
foreach inst [$block getInsts] {
  if {[is_filler [$inst getMaster]]} {
    incr fillers
  }
}
remove_fillers
puts "spares: $fillers fillers taken out"

# group mix
set mix {}
set channel [open $::env(SPARE_MIX)]
while {[gets $channel line] >= 0} {
  if {[string match "#*" [string trim $line]] || [string trim $line] eq ""} continue
  lassign $line kind cell count
  if {[$db findMaster $cell] eq "NULL"} {
    error "spares: no master $cell"
  }
  lappend mix $kind $cell $count
}
close $channel

# rows, by the y of their lower edge, all on one grid of sites
set rows {}
set site_width 0
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]
set origin [lindex [dict get $rows [lindex $row_ys 0]] 0 0]
foreach row_y $row_ys {
  foreach piece [dict get $rows $row_y] {
    if {([lindex $piece 0] - $origin) % $site_width || ($row_y - [lindex $row_ys 0]) % $row_height} {
      error "spares: row at [um $row_y] um is off the site grid"
    }
  }
}

# occupied and barred spans of each row
set spans {}
proc bar {x1 y1 x2 y2} {
  global spans rows row_ys row_height
  set base [lindex $row_ys 0]
  set first [expr {max(0, ($y1 - $base) / $row_height - 1)}]
  for {set y [expr {$base + $first * $row_height}]} {$y < $y2} {incr y $row_height} {
    if {$y + $row_height <= $y1 || ![dict exists $rows $y]} continue
    dict lappend spans $y [list $x1 $x2]
  }
}

foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  bar [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# memories and slices with their halo; the narrow channels between blocks
set halo [dbu $::env(SPARE_HALO)]
set gap [dbu $::env(SPARE_BLOCK_GAP)]
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [$inst getBBox]
  }
}
foreach box $blocks {
  bar [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  foreach other $blocks {
    if {$other eq $box} continue
    set low [expr {max([$box yMin], [$other yMin])}]
    set high [expr {min([$box yMax], [$other yMax])}]
    set space [expr {[$other xMin] - [$box xMax]}]
    if {$high > $low && $space > 0 && $space <= $gap} {
      bar [$box xMax] $low [$other xMin] $high
    }
    set left [expr {max([$box xMin], [$other xMin])}]
    set right [expr {min([$box xMax], [$other xMax])}]
    set space [expr {[$other yMin] - [$box yMax]}]
    if {$right > $left && $space > 0 && $space <= $gap} {
      bar $left [$box yMax] $right [$other yMin]
    }
  }
}

# placement blockages and routing obstructions, the trunk's keep-out among them
set margin [dbu $::env(SPARE_OBSTRUCTION_MARGIN)]
set obstructions 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  bar [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  incr obstructions
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  bar [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  incr obstructions
}
puts "spares: $obstructions blockages and obstructions barred"

# the rows of the clock trunk's cells
set die [$block getDieArea]
set trunk_rows 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne $::env(SPARE_TRUNK_RULE)} continue
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    bar [$die xMin] [$box yMin] [$die xMax] [$box yMax]
    incr trunk_rows
  }
}
puts "spares: rows of $trunk_rows trunk cell pins barred"

# rows beside every edge that carries pins
set pin_margin [dbu $::env(SPARE_PIN_MARGIN)]
set edges {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] <= [$die xMin]} { dict set edges west 1 }
      if {[$box xMax] >= [$die xMax]} { dict set edges east 1 }
      if {[$box yMin] <= [$die yMin]} { dict set edges south 1 }
      if {[$box yMax] >= [$die yMax]} { dict set edges north 1 }
    }
  }
}
foreach edge [dict keys $edges] {
  switch $edge {
    west { bar [$die xMin] [$die yMin] [expr {[$die xMin] + $pin_margin}] [$die yMax] }
    east { bar [expr {[$die xMax] - $pin_margin}] [$die yMin] [$die xMax] [$die yMax] }
    south { bar [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $pin_margin}] }
    north { bar [$die xMin] [expr {[$die yMax] - $pin_margin}] [$die xMax] [$die yMax] }
  }
}
puts "spares: pin edges [lsort [dict keys $edges]]"

# free gaps of each row, sorted, as parallel lists of starts and ends
set gap_starts {}
set gap_ends {}
foreach row_y $row_ys {
  set taken {}
  if {[dict exists $spans $row_y]} {
    set taken [lsort -integer -index 0 [dict get $spans $row_y]]
  }
  set starts {}
  set ends {}
  foreach piece [lsort -integer -index 0 [dict get $rows $row_y]] {
    lassign $piece row_x1 row_x2
    set cursor $row_x1
    foreach span [concat $taken [list [list $row_x2 $row_x2]]] {
      lassign $span x1 x2
      if {$x2 <= $cursor} continue
      set end [expr {min($x1, $row_x2)}]
      if {$end > $cursor} {
        lappend starts $cursor
        lappend ends $end
      }
      set cursor [expr {max($cursor, $x2)}]
      if {$cursor >= $row_x2} break
    }
  }
  dict set gap_starts $row_y $starts
  dict set gap_ends $row_y $ends
}

# the nearest free run of sites for a cell, by the distance of its centre from the point
proc free_place {x y width} {
  global rows row_ys row_height site_width origin gap_starts gap_ends
  set reach [dbu $::env(SPARE_SEARCH)]
  set best {}
  foreach row_y $row_ys {
    set dy [expr {abs($row_y + $row_height / 2 - $y)}]
    if {$dy > $reach} continue
    set starts [dict get $gap_starts $row_y]
    set ends [dict get $gap_ends $row_y]
    set index [expr {max(0, [lsearch -bisect -integer $starts [expr {$x - $reach - $width}]])}]
    for {} {$index < [llength $starts]} {incr index} {
      set gap_start [lindex $starts $index]
      set gap_end [lindex $ends $index]
      if {$gap_start > $x + $reach} break
      set first [expr {$origin + (($gap_start - $origin + $site_width - 1) / $site_width) * $site_width}]
      set last [expr {$origin + (($gap_end - $width - $origin) / $site_width) * $site_width}]
      if {$last < $first} continue
      set want [expr {$origin + round(($x - $width / 2.0 - $origin) / $site_width) * $site_width}]
      set place [expr {min(max($want, $first), $last)}]
      set distance [expr {abs($place + $width / 2.0 - $x) + $dy}]
      if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 0])} {
        set best [list $distance $place $row_y [lindex [dict get $rows $row_y] 0 2] $index]
      }
    }
  }
  return $best
}

# a placed cell splits its gap
proc take {row_y index place width} {
  global gap_starts gap_ends
  set starts [dict get $gap_starts $row_y]
  set ends [dict get $gap_ends $row_y]
  set gap_start [lindex $starts $index]
  set gap_end [lindex $ends $index]
  set new_starts {}
  set new_ends {}
  if {$place > $gap_start} {
    lappend new_starts $gap_start
    lappend new_ends $place
  }
  if {$place + $width < $gap_end} {
    lappend new_starts [expr {$place + $width}]
    lappend new_ends $gap_end
  }
  dict set gap_starts $row_y [lreplace $starts $index $index {*}$new_starts]
  dict set gap_ends $row_y [lreplace $ends $index $index {*}$new_ends]
}

# groups at the planned points
set points {}
set channel [open $::env(SPARE_POINTS)]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string match "group*" $line] || [string trim $line] eq ""} continue
  lappend points [lrange [split $line \t] 0 3]
}
close $channel
if {![llength $points]} {
  error "spares: no points in $::env(SPARE_POINTS)"
}

set added {}
set groups {}
set placed [open $reports/spare_cells.tsv w]
puts $placed "# written by flow/spares/stage.tcl\ncell\tmaster\tx_um\ty_um\tgroup_x_um\tgroup_y_um"
foreach point $points {
  lassign $point group x y class
  set prefix [format "spare_g%03d" $group]
  set px [dbu $x]
  set py [dbu $y]
  set members {}
  foreach {kind cell count} $mix {
    set master [$db findMaster $cell]
    for {set index 0} {$index < $count} {incr index} {
      set name ${prefix}_${kind}_$index
      set spot [free_place $px $py [$master getWidth]]
      if {$spot eq ""} {
        error "spares: no free site for $name within $::env(SPARE_SEARCH) um of ($x, $y)"
      }
      lassign $spot distance place row_y orient gap
      take $row_y $gap $place [$master getWidth]
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $place $row_y
      $inst setPlacementStatus FIRM
      dict set members $kind,$index $inst
      lappend added $inst
      puts $placed [format "%s\t%s\t%.3f\t%.3f\t%s\t%s" $name $cell [um $place] [um $row_y] $x $y]
    }
  }
  dict set groups $group $members
}
close $placed
puts "spares: [llength $added] cells placed in [dict size $groups] groups"

# ties: every input of a group on its own tie-low cell, the flop's D, SI and SE included; the tie-high is a spare
# constant whose output stays open like every other spare output
set touched {}
foreach group [dict keys $groups] {
  set members [dict get $groups $group]
  set tie [dict get $members tielo,0]
  set net [odb::dbNet_create $block [format "spare_g%03d_tielo" $group]]
  $net setSigType SIGNAL
  foreach iterm [$tie getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      $iterm connect $net
    }
  }
  dict for {key inst} $members {
    if {[string match tie* $key]} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
      if {[$mterm getName] eq "CLK"} continue
      $iterm connect $net
    }
  }
  lappend touched $net
}

# clock of each spare flop: the nearest leaf that no clock gate lies above, so that it adds no gate to the tree
proc clock_path {net} {
  set path {}
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [list ungated $path]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list undriven $path]
    }
    set master [[$driver getMaster] getName]
    lappend path [$driver getName]
    if {[string match ICG* $master]} {
      return [list gated $path]
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return [list undriven $path]
    }
    set net $input
  }
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# leaves: clock nets that reach register clock pins, with their pins' places
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF|DHL|DLL)} [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks [center [[$iterm getInst] getBBox]]
    }
  }
  if {![llength $sinks]} continue
  set state [lindex [clock_path $net] 0]
  if {$state ne "ungated"} continue
  lappend leaves [list $net $sinks]
}
if {![llength $leaves]} {
  error "spares: no ungated leaf of the clock tree"
}
puts "spares: [llength $leaves] ungated leaves"

set clocks [open $reports/spare_clocks.tsv w]
puts $clocks "# written by flow/spares/stage.tcl\nflop\tleaf\tdistance_um\tleaf_sinks"
foreach group [dict keys $groups] {
  set members [dict get $groups $group]
  dict for {key flop} $members {
    if {![string match flop,* $key]} continue
    lassign [center [$flop getBBox]] fx fy
    set chosen ""
    set nearest 0
    foreach leaf $leaves {
      lassign $leaf net sinks
      foreach sink $sinks {
        lassign $sink sx sy
        set distance [expr {abs($sx - $fx) + abs($sy - $fy)}]
        if {$chosen eq "" || $distance < $nearest} {
          set chosen $net
          set nearest $distance
          set count [llength $sinks]
        }
      }
    }
    [$flop findITerm CLK] connect $chosen
    if {$chosen ni $touched} {
      lappend touched $chosen
    }
    puts $clocks [format "%s\t%s\t%.2f\t%d" [$flop getName] [$chosen getName] [um $nearest] $count]
  }
}
close $clocks

# the clock leaves are routed again whole, with their own rules
set out [open $reports/spare_nets.txt w]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $out [$net getName]
}
close $out
global_connect
puts "spares: [llength $touched] nets to route"

# spares and their tie nets stay out of every later repair, resize and buffering step
foreach inst $added {
  $inst setDoNotTouch 1
}
foreach group [dict keys $groups] {
  [$block findNet [format "spare_g%03d_tielo" $group]] setDoNotTouch 1
}

global_route -end_incremental
detailed_route -bottom_routing_layer $::env(SPARE_BOTTOM_LAYER) -top_routing_layer $::env(SPARE_TOP_LAYER) \
  -output_drc $reports/spare_route_drc.rpt

# fillers back, and every start cell where it was
filler_placement $::env(SPARE_FILL_CELLS)
global_connect
check_placement
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} continue
  lassign [dict get $start $name] location orient master
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [[$inst getMaster] getName] ne $master} {
    puts "spares: start cell $name changed"
    incr moved
  }
  dict unset start $name
}
if {$moved || [dict size $start]} {
  error "spares: $moved start cells changed and [dict size $start] gone"
}
set fillers 0
foreach inst [$block getInsts] {
  if {[is_filler [$inst getMaster]]} {
    incr fillers
  }
}
puts "spares: $fillers fillers put back; no start cell moved"
vru_check_routes $reports/spare_drc.rpt

set summary [open $reports/spares.txt w]
puts $summary "spare_groups [dict size $groups]"
puts $summary "spare_cells [llength $added]"
puts $summary "spare_nets_routed [llength $touched]"
puts $summary "spare_fillers $fillers"
puts $summary "spare_cells_moved $moved"
close $summary

# the database is written ahead of extraction, which drops the router's patches
write_db $::env(SPARE_OUT)
if {[info exists ::env(SPARE_RULES)]} {
  extract_parasitics -ext_model_file $::env(SPARE_RULES)
  write_def $::env(SPARE_DEF)
  write_verilog $::env(SPARE_VERILOG)
  write_spef $::env(SPARE_SPEF)
}
