# spacing rule on long wires of late paths
# the long nets on the paths that are within SPACING_SLACK of failing get twice the spacing, since the crosstalk bound
# doubles the coupling of their wires; they are a few hundred of the slice's nets, most of them in the bitmap's decode
# and read multiplexer and along the tile row
set_propagated_clock [all_clocks]
estimate_parasitics -placement
create_ndr -name late_spacing -spacing *2

set ends {}
foreach pattern $::env(SPACING_ENDS) {
  lappend ends {*}[get_pins -quiet -hierarchical $pattern]
}
if {[llength $ends] == 0} {
  error "spacing: no pin matches SPACING_ENDS"
}
set nets {}
foreach path [find_timing_paths -path_delay max -to $ends -slack_max $::env(SPACING_SLACK) -group_path_count 100000 \
    -endpoint_path_count 1] {
  foreach pin [[$path path] pins] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set nets [get_full_name $net] 1
    }
  }
}

# only the long ones, by the box of their pins
set block [ord::get_db_block]
set least [expr {$::env(SPACING_LENGTH) * [$block getDbUnitsPerMicron]}]
set spaced 0
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    continue
  }
  set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]}]
  if {$length >= $least} {
    assign_ndr -ndr late_spacing -net $name
    incr spaced
  }
}
puts "spacing: $spaced of [dict size $nets] nets on the paths of [llength $ends] ends within $::env(SPACING_SLACK) ps of\
  failing are $::env(SPACING_LENGTH) um or longer"
