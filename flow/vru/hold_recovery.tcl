# hold cells that setup can't spare
# Hold repair pads an end from the cells of its fan-in that it finds short, one end at a time. Where an input feeds
# two registers on different leaves of the tree, the padding that the later one needs stands ahead of both, and the
# padding that the earlier one got before stays behind it: the west link's skid registers carried about 260 ps of
# hold cells at SS, where sign-off found 85 ps of hold slack at FF and missed setup by 2 ps.
# On every end whose setup slack at the slow corner is under a limit, the hold cells (named hold<N> by the repair) on
# its worst path are taken out again, the slowest first, wherever the hold slack through the cell less the cell's
# own delay stays above the hold margin and a guard at each corner.

proc vru_hold_cell_delay {pin scene} {
  # hold slack of the worst hold path through the cell's output, and the cell's delay on that path
  set inst [$pin instance]
  set paths [find_timing_paths -path_delay min -scene $scene -through $pin]
  if {[llength $paths] != 1} {
    return {}
  }
  set path [lindex $paths 0]
  set input ""
  set output ""
  foreach point [get_property $path points] {
    set at [get_property $point pin]
    if {[$at instance] ne $inst} continue
    if {[get_property $at direction] eq "input"} {
      set input [get_property $point arrival]
    } else {
      set output [get_property $point arrival]
    }
  }
  if {$input eq "" || $output eq ""} {
    return {}
  }
  list [get_property $path slack] [expr {$output - $input}]
}

proc vru_recover_hold_cells {setup_limit hold_margin guard} {
  set removed {}
  set ends [lmap path [find_timing_paths -path_delay max -scene slow -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $setup_limit] {get_full_name [get_property $path endpoint]}]
  foreach end $ends {
    set paths [find_timing_paths -path_delay max -scene slow -to [get_pins $end]]
    if {[llength $paths] != 1} continue
    # hold cells on the worst setup path, the slowest first
    set cells {}
    set last ""
    foreach point [get_property [lindex $paths 0] points] {
      set pin [get_property $point pin]
      set inst [$pin instance]
      if {$inst eq "NULL" || $inst eq ""} continue
      set name [get_full_name $inst]
      if {![string match hold* $name]} {
        set last ""
        continue
      }
      if {[get_property $pin direction] eq "output" && $last ne ""} {
        lappend cells [list $name $pin [expr {[get_property $point arrival] - $last}]]
      }
      set last [get_property $point arrival]
    }
    foreach cell [lsort -real -decreasing -index 2 $cells] {
      lassign $cell name pin
      set keep 0
      foreach scene {fast slow} {
        set found [vru_hold_cell_delay $pin $scene]
        if {![llength $found]} {
          set keep 1
          break
        }
        lassign $found slack delay
        if {$slack - $delay < $hold_margin + $guard} {
          set keep 1
          break
        }
      }
      if {$keep} continue
      # remove_buffers with an empty list takes out every buffer, so the cell is named and found first
      set insts [get_cells $name]
      if {[llength $insts] != 1} {
        error "hold recovery: $name not found"
      }
      remove_buffers $insts
      lappend removed $name
      set now [find_timing_paths -path_delay max -scene slow -to [get_pins $end]]
      if {[llength $now] == 1 && [get_property [lindex $now 0] slack] >= $setup_limit} break
    }
  }
  puts "hold recovery: [llength $removed] hold cells taken out on [llength $ends] ends under $setup_limit ps of setup slack"
  return $removed
}
