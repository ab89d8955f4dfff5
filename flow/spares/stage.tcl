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

# the wiring of every net at the start, by its length and its encoded entries
proc wiring {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  return [list [$wire getLength] [$wire length]]
}

set start_wiring {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set start_wiring [$net getName] [wiring $net]
}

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

# the root buffer below a clock tap takes a stronger master where its tree comes out late against the registers that
# the same tap feeds directly (design specification, Spare cells); its two nets are routed again with the spares'
set swapped {}
foreach {tap cell} $::env(SPARE_TAP_ROOTS) {
  set net [$block findNet $tap]
  if {$net eq "NULL"} {
    error "spares: no tap net $tap"
  }
  set roots {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      lappend roots [$iterm getInst]
    }
  }
  if {[llength $roots] != 1} {
    error "spares: [llength $roots] buffers below the tap net $tap, where one was expected"
  }
  set root [lindex $roots 0]
  set before [[$root getMaster] getName]
  $root swapMaster [$db findMaster $cell]
  dict set start [$root getName] [list [$root getLocation] [$root getOrient] $cell]
  foreach iterm [$root getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend swapped [$iterm getNet]
    }
  }
  puts "spares: [$root getName] below $tap from $before to $cell"
}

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

# the start's wires on the access layer, by track: the router keeps every wire of the start where it is, so a spare's
# pin needs a track over it that no such wire comes near
set tech [ord::get_db_tech]
set access [$tech findLayer $::env(SPARE_ACCESS_LAYER)]
set grid [$block findTrackGrid $access]
set track_ys [lsort -integer -unique [$grid getGridY]]
# a wire keeps its spacing from a track beside it, and a via onto the pin needs its enclosure and spacing along it
set keep_across [$access getSpacing]
set keep_along [expr {[$access getSpacing] + 3 * [$access getWidth] / 2}]
set taken_tracks {}
proc occupy {x1 y1 x2 y2} {
  global track_ys taken_tracks keep_across keep_along
  set index [expr {max(0, [lsearch -bisect -integer $track_ys [expr {$y1 - $keep_across}]])}]
  for {} {$index < [llength $track_ys]} {incr index} {
    set track [lindex $track_ys $index]
    if {$track >= $y2 + $keep_across} break
    if {$track <= $y1 - $keep_across} continue
    dict lappend taken_tracks $track [list [expr {$x1 - $keep_along}] [expr {$x2 + $keep_along}]]
  }
}

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $access} {
          occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          incr wires
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set x1 {}
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {$x1 eq ""} {
      lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x1 y1 x2 y2
    }
    set x1 [expr {min($x1, [$shape xMin])}]
    set y1 [expr {min($y1, [$shape yMin])}]
    set x2 [expr {max($x2, [$shape xMax])}]
    set y2 [expr {max($y2, [$shape yMax])}]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      if {[$via getBottomLayer] ne $access && [$via getTopLayer] ne $access} continue
    } elseif {[$shape getTechLayer] ne $access} {
      continue
    }
    occupy [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    incr wires
  }
  if {$x1 ne ""} {
    set wire_boxes([$net getName]) [list $x1 $y1 $x2 $y2]
  }
}
dict for {track pieces} $taken_tracks {
  set merged {}
  foreach span [lsort -integer -index 0 $pieces] {
    lassign $span x1 x2
    if {[llength $merged] && $x1 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $x2)}]
    } else {
      lappend merged [list $x1 $x2]
    }
  }
  dict set taken_tracks $track $merged
}
puts "spares: $wires wire and via shapes on [$access getName] by track"

# signal pins of each master, as x and y ranges from its origin
proc pin_ranges {master} {
  global pin_cache
  set name [$master getName]
  if {[info exists pin_cache($name)]} {
    return $pin_cache($name)
  }
  set ranges {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    set x1 {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {$x1 eq ""} {
          lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        }
        set x1 [expr {min($x1, [$box xMin])}]
        set y1 [expr {min($y1, [$box yMin])}]
        set x2 [expr {max($x2, [$box xMax])}]
        set y2 [expr {max($y2, [$box yMax])}]
      }
    }
    if {$x1 ne ""} {
      lappend ranges [list $x1 $y1 $x2 $y2]
    }
  }
  set pin_cache($name) $ranges
  return $ranges
}

# the master's own shapes on the access layer, in its pins and obstructions
proc access_shapes {master} {
  global access shape_cache
  set name [$master getName]
  if {[info exists shape_cache($name)]} {
    return $shape_cache($name)
  }
  set boxes {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $access} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $access} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set shape_cache($name) $boxes
  return $boxes
}

# every pin of a cell placed so has two tracks over it that the start's wires leave free, since one was seen to be
# shut in by the cell's own neighbours
proc pins_free {master x y orient} {
  global track_ys taken_tracks keep_across
  set height [$master getHeight]
  foreach box [access_shapes $master] {
    lassign $box x1 y1 x2 y2
    if {$orient in {MX FS}} {
      lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
    }
    set x1 [expr {$x + $x1}]
    set x2 [expr {$x + $x2}]
    set y1 [expr {$y + $y1}]
    set y2 [expr {$y + $y2}]
    set index [expr {max(0, [lsearch -bisect -integer $track_ys [expr {$y1 - $keep_across}]])}]
    for {} {$index < [llength $track_ys]} {incr index} {
      set track [lindex $track_ys $index]
      if {$track >= $y2 + $keep_across} break
      if {$track <= $y1 - $keep_across || ![dict exists $taken_tracks $track]} continue
      set spans [dict get $taken_tracks $track]
      set at [lsearch -bisect -integer -index 0 $spans $x2]
      if {$at >= 0 && [lindex $spans $at 1] >= $x1} {
        return 0
      }
    }
  }
  foreach range [pin_ranges $master] {
    lassign $range x1 y1 x2 y2
    if {$orient in {MX FS}} {
      lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
    }
    set x1 [expr {$x + $x1}]
    set x2 [expr {$x + $x2}]
    set y1 [expr {$y + $y1}]
    set y2 [expr {$y + $y2}]
    set open 0
    set index [expr {max(0, [lsearch -bisect -integer $track_ys $y1])}]
    for {} {$index < [llength $track_ys]} {incr index} {
      set track [lindex $track_ys $index]
      if {$track > $y2} break
      if {$track < $y1} continue
      if {![dict exists $taken_tracks $track]} {
        incr open
        continue
      }
      set spans [dict get $taken_tracks $track]
      set at [lsearch -bisect -integer -index 0 $spans $x2]
      if {$at < 0 || [lindex $spans $at 1] < $x1} {
        incr open
      }
    }
    if {$open < $::env(SPARE_OPEN_TRACKS)} {
      return 0
    }
  }
  return 1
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
proc free_place {x y master} {
  global rows row_ys row_height site_width origin gap_starts gap_ends
  set reach [dbu $::env(SPARE_SEARCH)]
  set pad [expr {$::env(SPARE_PAD_SITES) * $site_width}]
  set width [expr {[$master getWidth] + 2 * $pad}]
  set want [expr {$origin + round(($x - $width / 2.0 - $origin) / $site_width) * $site_width}]
  set queue {}
  foreach row_y $row_ys {
    set dy [expr {abs($row_y + $row_height / 2 - $y)}]
    if {$dy > $reach} continue
    set orient [lindex [dict get $rows $row_y] 0 2]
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
      set place [expr {min(max($want, $first), $last)}]
      set distance [expr {abs($place + $width / 2.0 - $x) + $dy}]
      lappend queue [list $distance $place $row_y $orient $index $first $last both $dy]
    }
  }

  # nearest first, and on along its gap while the start's wires shut its pins in
  while {[llength $queue]} {
    set queue [lsort -real -index 0 $queue]
    set entry [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lassign $entry distance place row_y orient index first last side dy
    if {$distance > $reach} break
    if {[pins_free $master [expr {$place + $pad}] $row_y $orient]} {
      return [list $distance $place $row_y $orient $index]
    }
    foreach {step towards} [list [expr {-$site_width}] left $site_width right] {
      if {$side ne "both" && $side ne $towards} continue
      set next [expr {$place + $step}]
      if {$next < $first || $next > $last} continue
      lappend queue [list [expr {abs($next + $width / 2.0 - $x) + $dy}] $next $row_y $orient $index $first $last $towards $dy]
    }
  }
  return {}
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
set points_of {}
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
      set spot [free_place $px $py $master]
      if {$spot eq ""} {
        error "spares: no free site for $name within $::env(SPARE_SEARCH) um of ($x, $y)"
      }
      lassign $spot distance place row_y orient gap
      set pad [expr {$::env(SPARE_PAD_SITES) * $site_width}]
      take $row_y $gap $place [expr {[$master getWidth] + 2 * $pad}]
      set place [expr {$place + $pad}]
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $place $row_y
      $inst setPlacementStatus FIRM
      dict set members $kind,$index $inst
      dict set points_of $name [list $px $py]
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
set touched $swapped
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

# every other net near the new wiring is held while the router works, because the router moves the wires beside
# its own to make way: the net is made special with its shapes as special wiring, which the router neither routes
# nor moves, and its own wire stays as it is
set margin [dbu $::env(SPARE_HOLD_MARGIN)]
set regions {}
foreach net $touched {
  set x1 {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$x1 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    }
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
  lappend regions [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}

proc near {net} {
  global regions wire_boxes
  if {[info exists wire_boxes([$net getName])]} {
    lassign $wire_boxes([$net getName]) x1 y1 x2 y2
    foreach region $regions {
      lassign $region rx1 ry1 rx2 ry2
      if {$x1 < $rx2 && $rx1 < $x2 && $y1 < $ry2 && $ry1 < $y2} {
        return 1
      }
    }
  }
  set x1 {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$x1 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    }
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
  foreach bterm [$net getBTerms] {
    return 1
  }
  if {$x1 eq ""} {
    return 0
  }
  foreach region $regions {
    lassign $region rx1 ry1 rx2 ry2
    if {$x1 < $rx2 && $rx1 < $x2 && $y1 < $ry2 && $ry1 < $y2} {
      return 1
    }
  }
  return 0
}

set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || $net in $touched} continue
  set wire [$net getWire]
  if {$wire eq "NULL" || ![near $net]} continue
  set special [odb::dbSWire_create $net FIXED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $net setSpecial
  lappend held $net
}
puts "spares: [llength $held] nets held while routing"

global_route -end_incremental

# a spare whose pin the router finds shut in after all goes to the next free place of its group, and its old place
# stays barred
set moves 0
while {1} {
  set shut [vru_route_or_shut_pins $::env(SPARE_LOG) $::env(SPARE_BOTTOM_LAYER) $::env(SPARE_TOP_LAYER) \
    $reports/spare_route_drc.rpt]
  if {![llength $shut]} break
  if {[incr moves [llength $shut]] > $::env(SPARE_MOVES)} {
    error "spares: more than $::env(SPARE_MOVES) spares moved for pins shut in"
  }
  global_route -start_incremental
  foreach entry $shut {
    lassign $entry name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $inst ni $added} {
      error "spares: the router found no way into $name/$pin, which is no spare"
    }
    lassign [dict get $points_of $name] px py
    $inst setDoNotTouch 0
    set spot [free_place $px $py [$inst getMaster]]
    if {$spot eq ""} {
      error "spares: no other free site for $name"
    }
    lassign $spot distance place row_y orient gap
    set pad [expr {$::env(SPARE_PAD_SITES) * $site_width}]
    take $row_y $gap $place [expr {[[$inst getMaster] getWidth] + 2 * $pad}]
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation [expr {$place + $pad}] $row_y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "spares: $name moved, since the router found no way into $pin"
  }
  global_route -end_incremental
}

# the held nets become plain nets again
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}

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
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {$net in $touched || ![dict exists $start_wiring $name]} continue
  if {[wiring $net] ne [dict get $start_wiring $name]} {
    lappend rerouted $name
  }
}
if {[llength $rerouted]} {
  error "spares: [llength $rerouted] nets besides the spares' own were routed again, such as [lrange $rerouted 0 4]"
}
puts "spares: no other net routed again"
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
