# the slice's paths under the crosstalk bound, by class
# the flat session is read as the bound reads it, and then every path launched and captured inside one slice copy is
# sorted into the classes below by its end
source $::env(FLAT_SESSION_SCRIPT)

set classes {
  bitmap_word      {u_survivor_path\.u_bitmap\.g_slot\[\d+\]\.g_window\[\d+\]\.word\[\d+\]\S*/D$}
  memory_gate      {\.u_ram\.u_(read_|write_)?gate\.u_icg/ENA$}
  other_gate       {\.u_icg/ENA$}
  list_write_data  {u_list_store\.g_slot\[\d+\]\.u_ram\.u_macro/wd_in\[\d+\]$}
  memory_pin       {\.u_macro/\w+(\[\d+\])?$}
  port_register    {u_ports\.}
  other            {.}
}

set side $::env(BOUND_SIDE)
set count $::env(BOUND_PATHS)
set starts {}
foreach pin [all_registers -clock_pins] {
  if {[regexp {^g_slice\[\d+\]\.u_slice/} [get_full_name $pin]]} {
    lappend starts $pin
  }
}
foreach macro $::env(FLAT_MACROS) {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $macro" *] {
    lappend starts {*}[get_pins -of_objects $cell -filter "is_clock == 1"]
  }
}
if {[llength $starts] == 0} {
  error "bound classes: no register of a slice copy"
}

# worst slack, ends missed and worst path of each class
set paths [find_timing_paths -path_delay $side -from $starts -group_path_count $count -endpoint_path_count 1 \
  -sort_by_slack]
if {[llength $paths] < $count} {
  puts "bound classes: [llength $paths] paths of $count asked, so every end of the slices is listed"
}
set worst {}
set worst_path {}
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  if {![regexp {^(g_slice\[\d+\])\.u_slice/(.*)$} $end -> copy local]} {
    continue
  }
  if {[string first "$copy.u_slice/" $start] != 0} {
    continue
  }
  set slack [expr {[get_property $path slack]}]
  foreach {class pattern} $classes {
    if {[regexp $pattern $local]} {
      break
    }
  }
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack $start $end 0]
    dict set worst_path $class $path
  }
  if {$slack < 0} {
    dict set worst $class [lreplace [dict get $worst $class] 3 3 [expr {[lindex [dict get $worst $class] 3] + 1}]]
  }
}

set out [open $::env(FLAT_OUT)/classes.txt w]
puts $out "side $side coupling_late $::env(CROSSTALK_LATE_FACTOR) coupling_early $::env(CROSSTALK_EARLY_FACTOR) paths [llength $paths]"
foreach {class pattern} $classes {
  if {[dict exists $worst $class]} {
    lassign [dict get $worst $class] slack start end missed
    puts $out [format "%-16s %8.2f %5d  %s -> %s" $class $slack $missed $start $end]
  } else {
    puts $out [format "%-16s %8s %5s" $class - -]
  }
}
close $out

# the worst path of each class in full
foreach {class pattern} $classes {
  if {[dict exists $worst $class]} {
    set path [dict get $worst_path $class]
    report_checks -path_delay $side -from [get_cells -of_objects [get_property $path startpoint]] \
      -to [get_property $path endpoint] -format full_clock_expanded -fields {slew cap fanout} -digits 2 > $::env(FLAT_OUT)/${class}_$side.txt
  }
}
