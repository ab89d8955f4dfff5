# each corner is a scene with a mode of its own, so that its port budgets can be pinned to its own plain reference, as
# the bound's sessions of one corner pin them
source $::env(VRU_LAYOUT_HOOKS)
set slow_libs [concat $::env(VRU_LIBS) $::env(VRU_SLICE_LIB)]
set fast_libs [concat $::env(VRU_FAST_LIBS) $::env(VRU_SLICE_FAST_LIB)]
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $::env(VRU_ECO_IN)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(VRU_DONT_USE)
set reports $::env(VRU_OUT)/reports
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set scenes {slow fast}
set late_factor $::env(VRU_BOUND_LATE_FACTOR)
set early_factor $::env(VRU_BOUND_EARLY_FACTOR)
set hold_margin $::env(VRU_BOUND_HOLD_MARGIN)
set setup_margin $::env(VRU_BOUND_SETUP_MARGIN)

# classes of the bound, and those whose ends may take hold cells
set classes {}
set stream [open $::env(VRU_BOUND_CLASS_RULES)]
foreach line [split [read $stream] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    error "bound hold: not a class rule: $line"
  }
  lappend classes [lrange $fields 0 4]
}
close $stream
set allowed $::env(VRU_BOUND_HOLD_CLASSES)
foreach key $allowed {
  if {![llength [lsearch -all -index 0 $classes $key]]} {
    error "bound hold: no class $key in $::env(VRU_BOUND_CLASS_RULES)"
  }
}

proc class_of {check end start} {
  foreach rule $::classes {
    lassign $rule key name kind end_pattern start_pattern
    if {$kind in [list $check any] && [regexp -- $end_pattern $end] && [regexp -- $start_pattern $start]} {
      return $key
    }
  }
  return ""
}

# constraints, one mode a corner, with the budgets that count from a reference pin recorded
rename set_input_delay set_input_delay_plain
rename set_output_delay set_output_delay_plain
proc recorded_delay {command args} {
  if {"-reference_pin" in $args} {
    dict lappend ::budgets $::reading $command $args
  }
  ${command}_plain {*}$args
}
proc set_input_delay {args} { recorded_delay set_input_delay {*}$args }
proc set_output_delay {args} { recorded_delay set_output_delay {*}$args }
set budgets {}
foreach scene $scenes {
  set reading $scene
  set_mode $scene
  set_operating_conditions -analysis_type on_chip_variation
  read_sdc -mode $scene $::env(VRU_SDC)
}
rename set_input_delay {}
rename set_output_delay {}
rename set_input_delay_plain set_input_delay
rename set_output_delay_plain set_output_delay
define_scene slow -mode slow -liberty $slow_libs
define_scene fast -mode fast -liberty $fast_libs
foreach scene $scenes {
  if {![dict exists $budgets $scene]} {
    error "bound hold: no port budget counts from a reference pin in mode $scene"
  }
}

# plain parasitics of the routed top
extract_parasitics -ext_model_file $rules
write_spef $::env(VRU_OUT)/bound_hold.spef
read_spef $::env(VRU_OUT)/bound_hold.spef

# rising clock arrival at a pin in one scene, early or late, in ps
proc clock_arrival {pin scene side} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] eq $scene} {
      lappend found [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  if {![llength $found]} {
    error "bound hold: no $side clock arrival at [get_full_name $pin] in scene $scene"
  }
  return [tcl::mathfunc::$side {*}$found]
}

proc port_slacks {scene} {
  set slacks {}
  foreach {command args} [dict get $::budgets $scene] {
    set side [expr {"-max" in $args ? "max" : "min"}]
    set direction [expr {$command eq "set_input_delay" ? "-from" : "-to"}]
    foreach port [lindex $args end] {
      set path [find_timing_paths -path_delay $side $direction $port -scene $scene]
      if {[llength $path] == 1} {
        dict set slacks [list $command $side [get_full_name $port]] [get_property $path slack]
      }
    }
  }
  return $slacks
}

# budgets pinned to the reference's plain arrival, as the bound holds them, with the credit for the clock path that
# a port's register shares with the reference added back port by port
set pinned_report {}
foreach scene $scenes {
  set_mode $scene
  set referenced [port_slacks $scene]
  set pinned {}
  foreach {command args} [dict get $budgets $scene] {
    set at [lsearch -exact $args -reference_pin]
    set pin [lindex $args $at+1]
    set args [lreplace $args $at $at+1]
    set budget [lindex $args end-1]
    if {![string is double -strict $budget] || ("-max" in $args) == ("-min" in $args)} {
      error "bound hold: can't pin $command $args"
    }
    set side [expr {"-max" in $args ? "max" : "min"}]
    set arrival [clock_arrival $pin $scene [expr {($side eq "max") == ($command eq "set_input_delay") ? "max" : "min"}]]
    set value [expr {$command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
    $command {*}[lreplace $args end-1 end-1 $value]
    lappend pinned [list $command $side $value [lrange $args 0 end-2] [lindex $args end]]
    dict set pinned_report $scene [list [get_full_name $pin] [clock_arrival $pin $scene min] [clock_arrival $pin $scene max]]
  }

  set numeric [port_slacks $scene]
  foreach delay $pinned {
    lassign $delay command side value options ports
    foreach port $ports {
      set key [list $command $side [get_full_name $port]]
      if {![dict exists $referenced $key]} continue
      set credit [expr {[dict get $referenced $key] - [dict get $numeric $key]}]
      if {abs($credit) > 0.0005} {
        $command {*}$options [expr {$side eq "max" ? $value - $credit : $value + $credit}] $port
      }
    }
  }
}

# the bound's wires: coupling counted twice for late paths and left out for early ones
proc read_bound {spef} {
  read_spef -max -coupling_reduction_factor $::late_factor $spef
  read_spef -min -coupling_reduction_factor $::early_factor $spef
}
read_bound $::env(VRU_OUT)/bound_hold.spef

# ends under a slack limit with the class of their worst path
proc class_ends {scene side limit} {
  set ends {}
  set check [expr {$side eq "min" ? "hold" : "setup"}]
  foreach path [find_timing_paths -path_delay $side -slack_max $limit -group_path_count 1000000 \
    -endpoint_path_count 1 -scene $scene] {
    set pin [get_property $path endpoint]
    set end [get_full_name $pin]
    set start [get_full_name [get_property $path startpoint]]
    lappend ends [list $end [class_of $check $end $start] [get_property $path slack] $pin]
  }
  return $ends
}

# failing ends and worst slack by class, hold in both scenes and setup at SS
proc class_table {} {
  set rows {}
  foreach {scene side} {slow max slow min fast min} {
    foreach row [class_ends $scene $side 0] {
      lassign $row end key slack
      set key [list $scene $side [expr {$key eq "" ? "unclassed" : $key}]]
      dict incr rows $key
      if {![dict exists $::worst $key] || $slack < [dict get $::worst $key]} {
        dict set ::worst $key $slack
      }
    }
  }
  return $rows
}
set worst {}
set before [class_table]
set worst_before $worst
set setup_before [lmap row [class_ends slow max 0] {lindex $row 0}]

# setup under the bound
# spine paths with a few picoseconds of plain setup slack, such as the reset fan-out into the pass-two stations and
# the order queue, miss the bound by up to 60 ps on long wires, so setup is repaired under the bound first, to the
# stage's setup margin, and the router takes the touched nets before the hold targets are chosen
remove_fillers
set setup_cells_before [llength [get_cells *]]
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_last_gasp -repair_tns 100
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7
extract_parasitics -ext_model_file $rules
write_spef $::env(VRU_OUT)/bound_hold.spef
read_bound $::env(VRU_OUT)/bound_hold.spef
set setup_cells [expr {[llength [get_cells *]] - $setup_cells_before}]

# ends that the stage leaves alone: those of the other classes are taken out of this session's hold repair
set targets {}
set excluded {}
foreach scene $scenes {
  foreach row [class_ends $scene min $hold_margin] {
    lassign $row end key slack pin
    if {$key in $allowed} {
      dict set targets $end $key
    } else {
      dict set excluded $end $pin
    }
  }
}
set excluded [dict remove $excluded {*}[dict keys $targets]]
set excluded_ends [dict values $excluded]
foreach scene $scenes {
  set_mode $scene
  if {[llength $excluded_ends]} {
    set_false_path -hold -to $excluded_ends
  }
}
puts "bound hold: [dict size $targets] ends to repair in [llength $allowed] classes, [dict size $excluded] ends left to\
  other classes"

# repair
remove_fillers
set cells_before [llength [get_cells *]]
global_route -start_incremental
vru_repair_missed_hold $setup_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7

# the repair prices its new wires without the bound's coupling: routed, they left ends up to 8 ps short of hold, and
# took up to 15 ps more setup than the margin left; so the ends are repaired once more on the routed wires, and hold
# cells come out again on the ends that now miss setup, wherever every end keeps its hold
extract_parasitics -ext_model_file $rules
write_spef $::env(VRU_OUT)/bound_hold.spef
read_bound $::env(VRU_OUT)/bound_hold.spef

# ends of the other classes that the routed wires took under the margin are taken out too, so that the second repair
# pads the targets alone
set late_excluded {}
foreach scene $scenes {
  foreach row [class_ends $scene min $hold_margin] {
    lassign $row end key slack pin
    if {$key ni $allowed && ![dict exists $excluded $end] && ![dict exists $late_excluded $end]} {
      dict set late_excluded $end $pin
    }
  }
}
if {[dict size $late_excluded]} {
  foreach scene $scenes {
    set_mode $scene
    set_false_path -hold -to [dict values $late_excluded]
  }
}
puts "bound hold: [dict size $late_excluded] more ends left to other classes on the routed wires"
global_route -start_incremental
vru_repair_missed_hold $setup_margin $hold_margin
set cells_added [expr {[llength [get_cells *]] - $cells_before}]
foreach scene $scenes {
  set_mode $scene
  if {[llength $excluded_ends]} {
    unset_path_exceptions -hold -to $excluded_ends
  }
  if {[dict size $late_excluded]} {
    unset_path_exceptions -hold -to [dict values $late_excluded]
  }
}
set excluded [dict merge $excluded $late_excluded]
source [file dirname [info script]]/hold_recovery.tcl
set removed [vru_recover_hold_cells 0 $hold_margin $::env(VRU_HOLD_RECOVERY_GUARD)]
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7

# fillers
filler_placement $::env(VRU_FILL_CELLS)
global_connect
check_placement
vru_check_routes $reports/eco_bound_drc.rpt
write_db $::env(VRU_ECO_OUT)

# the repaired database's netlist, DEF and parasitics, beside it
set repaired [file rootname $::env(VRU_ECO_OUT)]
extract_parasitics -ext_model_file $rules
write_def $repaired.def
write_verilog $repaired.v
write_spef $repaired.spef
report_check_types -max_slew -max_capacitance -violators > $reports/eco_bound_electrical.txt

# the same ends timed again on the final wires, with the budgets as pinned before the repair, which touched no clock
read_bound $repaired.spef
set worst {}
set after [class_table]
set worst_after $worst

set setup_new 0
foreach row [class_ends slow max 0] {
  if {[lindex $row 0] ni $setup_before} {
    incr setup_new
  }
}

set fixed 0
set left {}
foreach scene $scenes {
  foreach row [class_ends $scene min 0] {
    dict set left [lindex $row 0] 1
  }
}
foreach end [dict keys $targets] {
  if {![dict exists $left $end]} {
    incr fixed
  }
}

set out [open $reports/eco_bound.txt w]
puts $out "bound_hold_coupling_late $late_factor"
puts $out "bound_hold_coupling_early $early_factor"
puts $out "bound_hold_margin $hold_margin"
puts $out "bound_hold_setup_margin $setup_margin"
puts $out "bound_hold_classes $allowed"
dict for {scene reference} $pinned_report {
  puts $out "bound_hold_reference_$scene [join $reference { }]"
}
puts $out "bound_hold_setup_cells $setup_cells"
puts $out "bound_hold_targets [dict size $targets]"
puts $out "bound_hold_excluded [dict size $excluded]"
puts $out "bound_hold_cells_added $cells_added"
puts $out "bound_hold_cells_removed [llength $removed]"
puts $out "bound_hold_setup_ends_new $setup_new"
puts $out "bound_hold_targets_fixed $fixed"
puts $out ""
puts $out [format "%-6s %-5s %-16s %12s %12s %12s %12s" scene check class ends_before worst_before ends_after \
  worst_after]
foreach key [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
  lassign $key scene side class
  set row [list $scene [expr {$side eq "min" ? "hold" : "setup"}] $class]
  foreach counts [list $before $after] worst [list $worst_before $worst_after] {
    if {[dict exists $counts $key]} {
      lappend row [dict get $counts $key] [format %.2f [dict get $worst $key]]
    } else {
      lappend row 0 met
    }
  }
  puts $out [format "%-6s %-5s %-16s %12s %12s %12s %12s" {*}$row]
}
close $out
