# the bound runs flat timing's own session, sourced rather than copied so that both time the same paths; each SPEF is
# read plain first, so that the constraints take the port budgets' reference in plain timing, and then again for
# late paths with the coupling counted twice and for early paths with it left out
set late_factor $::env(CROSSTALK_LATE_FACTOR)
set early_factor $::env(CROSSTALK_EARLY_FACTOR)
set crosstalk_spef_reads {}

rename read_spef read_spef_plain
proc read_spef {args} {
  lappend ::crosstalk_spef_reads $args
  read_spef_plain {*}$args
}

# port delays as the constraints set them, with their reference pin
set crosstalk_delays {}
proc recorded_delay {command args} {
  if {"-reference_pin" in $args} {
    lappend ::crosstalk_delays [list $command $args]
  }
  $command {*}$args
}

proc port_slacks {} {
  set slacks {}
  foreach delay $::crosstalk_delays {
    lassign $delay command args
    set side [expr {"-max" in $args ? "max" : "min"}]
    set direction [expr {$command eq "set_input_delay" ? "-from" : "-to"}]
    foreach port [lindex $args end] {
      set path [find_timing_paths -path_delay $side $direction $port -group_path_count 1]
      if {[llength $path] == 1} {
        dict set slacks [list $command $side [get_full_name $port]] [get_property $path slack]
      }
    }
  }
  return $slacks
}

# port budgets pinned to the reference's arrival in plain timing
# a -reference_pin would follow the block's clock wires into the bound, so each port's delay is set again from the
# pin's plain arrival as the timer takes it (inputs late for setup and early for hold, outputs the reverse); with the
# pin the timer also credits the clock path that the port's register shares with it, which is added back port by port
# from plain slack, so that every port path keeps its plain figure
proc pin_reference {} {
  set referenced [port_slacks]
  foreach delay $::crosstalk_delays {
    lassign $delay command args
    set at [lsearch -exact $args -reference_pin]
    set pin [lindex $args $at+1]
    set args [lreplace $args $at $at+1]
    set budget [lindex $args end-1]
    if {![string is double -strict $budget] || ("-max" in $args) == ("-min" in $args)} {
      error "crosstalk bound: can't pin $command $args"
    }
    set side [expr {"-max" in $args ? "max" : "min"}]
    set arrival [get_property $pin arrival_[expr {($side eq "max") == ($command eq "set_input_delay") ? "max" : "min"}]_rise]
    set value [expr {$command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
    $command {*}[lreplace $args end-1 end-1 $value]
    lappend pinned [list $command $side $value [lrange $args 0 end-2] [lindex $args end]]
    set ::crosstalk_reference [list [get_full_name $pin] [get_property $pin arrival_min_rise] \
      [get_property $pin arrival_max_rise]]
  }

  set numeric [port_slacks]
  set ::crosstalk_credit 0.0
  foreach delay $pinned {
    lassign $delay command side value options ports
    foreach port $ports {
      set key [list $command $side [get_full_name $port]]
      if {![dict exists $referenced $key]} continue
      set credit [expr {[dict get $referenced $key] - [dict get $numeric $key]}]
      if {abs($credit) > 0.0005} {
        $command {*}$options [expr {$side eq "max" ? $value - $credit : $value + $credit}] $port
        set ::crosstalk_credit [expr {max($::crosstalk_credit, abs($credit))}]
      }
    }
  }

  set ::crosstalk_deviation 0.0
  dict for {key slack} [port_slacks] {
    set ::crosstalk_deviation [expr {max($::crosstalk_deviation, abs($slack - [dict get $referenced $key]))}]
  }
  set ::crosstalk_ports [dict size $referenced]
}

rename read_sdc read_sdc_plain
proc read_sdc {args} {
  set_operating_conditions -analysis_type on_chip_variation

  rename set_input_delay set_input_delay_plain
  rename set_output_delay set_output_delay_plain
  proc set_input_delay {args} { recorded_delay set_input_delay_plain {*}$args }
  proc set_output_delay {args} { recorded_delay set_output_delay_plain {*}$args }
  read_sdc_plain {*}$args
  rename set_input_delay {}
  rename set_output_delay {}
  rename set_input_delay_plain set_input_delay
  rename set_output_delay_plain set_output_delay
  set ::crosstalk_delays [lmap delay $::crosstalk_delays { lreplace $delay 0 0 [string map {_plain {}} [lindex $delay 0]] }]
  if {[llength $::crosstalk_delays] == 0} {
    error "crosstalk bound: no port budget counts from a reference pin"
  }
  pin_reference

  foreach spef $::crosstalk_spef_reads {
    read_spef_plain -max -coupling_reduction_factor $::late_factor {*}$spef
    read_spef_plain -min -coupling_reduction_factor $::early_factor {*}$spef
  }

  # self-test only: a fixed late delay on one net arc of the data path, which no coupling changes
  set ::crosstalk_annotation none
  if {[info exists ::env(CROSSTALK_ANNOTATION)] && $::env(CROSSTALK_ANNOTATION) ne ""} {
    set stream [open $::env(CROSSTALK_ANNOTATION)]
    set ::crosstalk_annotation [string trim [read $stream]]
    close $stream
    if {[llength $::crosstalk_annotation] != 3} {
      error "crosstalk bound: the annotation is not a driver, an end and a delay"
    }
    lassign $::crosstalk_annotation driver end delay
    set_assigned_delay -net -max -from [get_pins $driver] -to [get_pins $end] $delay
  }

  # the reference is written below, from plain timing
  proc ::at_mean_arrival {clock} {
    list -clock $clock
  }
}

source [file join [file dirname [info script]] timing.tcl]

set out $::env(FLAT_OUT)
set summary [open $out/summary.txt a]
puts $summary "coupling_late $late_factor"
puts $summary "coupling_early $early_factor"
puts $summary "spef_reads [llength $crosstalk_spef_reads]"
puts $summary "budget_reference [join $crosstalk_reference { }]"
set pin [get_pins [lindex $crosstalk_reference 0]]
puts $summary "budget_reference_bound [lindex $crosstalk_reference 0] [get_property $pin arrival_min_rise]\
  [get_property $pin arrival_max_rise]"
puts $summary "reference_ports $crosstalk_ports"
puts $summary "reference_credit $crosstalk_credit"
puts $summary "reference_deviation $crosstalk_deviation"
puts $summary "annotated_delay $crosstalk_annotation"

# worst setup end at a flop, since a lockup latch that borrows ends at zero slack
set path [find_timing_paths -path_delay max -to [all_registers -edge_triggered -data_pins] -group_path_count 1]
if {[llength $path] != 1} {
  error "crosstalk bound: no setup path ends at a flop"
}
puts $summary "flop_max [get_property $path slack] [get_full_name [get_property $path startpoint]]\
  [get_full_name [get_property $path endpoint]]"

# clock pins of the worst path between flops, late at launch and early at capture
set path [find_timing_paths -path_delay max -from [all_registers -edge_triggered -clock_pins] \
  -to [all_registers -edge_triggered -data_pins] -group_path_count 1]
if {[llength $path] != 1} {
  error "crosstalk bound: no setup path between flops"
}
set start [get_property $path startpoint]
set end [get_property $path endpoint]
foreach {name pin} [list launch_clock $start capture_clock $end] {
  set clock [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"]
  if {[llength $clock] != 1} {
    error "crosstalk bound: no single clock pin at the $name of the worst path between flops"
  }
  puts $summary "$name [get_full_name $clock] [get_property $clock arrival_min_rise]\
    [get_property $clock arrival_max_rise]"
}

# worst setup path between spine stations of different pairs on different clock leaves, for the self-test, which
# couples the two leaves
set worst {}
foreach cell $stations {
  regexp $::env(FLAT_STATIONS) [get_full_name $cell] -> pair
  dict lappend pairs $pair $cell
}
dict for {pair cells} $pairs {
  set others [concat {*}[dict values [dict remove $pairs $pair]]]
  set paths [find_timing_paths -path_delay max -from [get_pins -of_objects $cells -filter "is_clock == 1"] \
    -to [get_pins -of_objects $others -filter "direction == input && is_clock == 0"] -group_path_count 20 \
    -endpoint_path_count 1]
  foreach path $paths {
    set leaves {}
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
      set clock [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"]
      lappend leaves [get_full_name [get_nets -of_objects $clock]]
    }
    if {[lindex $leaves 0] ne [lindex $leaves 1]} {
      if {$worst eq "" || [get_property $path slack] < [lindex $worst 0]} {
        set worst [list [get_property $path slack] {*}$leaves [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]]]
      }
      break
    }
  }
}
if {$worst ne ""} {
  puts $summary "station_branch [join $worst { }]"
}

# self-test only: the delay of the branch path's last net arc that leaves it the given setup slack
if {[info exists ::env(CROSSTALK_ANNOTATE_SLACK)] && $::env(CROSSTALK_ANNOTATE_SLACK) ne ""} {
  if {$worst eq ""} {
    error "crosstalk bound: no station branch to annotate"
  }
  set target $::env(CROSSTALK_ANNOTATE_SLACK)
  set start [get_pins [lindex $worst 3]]
  set end [get_pins [lindex $worst 4]]
  set path [find_timing_paths -path_delay max -from $start -to $end -group_path_count 1]
  set points [get_property $path points]
  set driver [get_property [lindex $points end-1] pin]
  set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points end-1] arrival]}]
  set slack [get_property $path slack]
  # the rise and fall arcs take one value, so the worst edge can change; a few steps settle it
  for {set step 0} {$step < 6 && abs($slack - $target) > 0.001} {incr step} {
    set delay [expr {$delay + $slack - $target}]
    set_assigned_delay -net -max -from $driver -to $end $delay
    set slack [get_property [find_timing_paths -path_delay max -from $start -to $end -group_path_count 1] slack]
  }
  if {abs($slack - $target) > 0.01} {
    error "crosstalk bound: the annotation left the branch path at $slack ps, not $target"
  }
  puts $summary "station_branch_annotation [get_full_name $driver] [get_full_name $end] $delay $slack"
}

# self-test only: clock arrivals at the registers of one leaf
if {[info exists ::env(CROSSTALK_LEAF)] && $::env(CROSSTALK_LEAF) ne ""} {
  set loads [get_pins -quiet -of_objects [get_nets $::env(CROSSTALK_LEAF)] -filter "direction == input && is_clock == 1"]
  if {[llength $loads] == 0} {
    error "crosstalk bound: $::env(CROSSTALK_LEAF) feeds no register clock pin"
  }
  foreach pin $loads {
    puts $summary "leaf_clock [get_full_name $pin] [get_property $pin arrival_min_rise]\
      [get_property $pin arrival_max_rise]"
  }
}

# the same figures at the clock pins that another session names, for the sessions read on one side alone
if {[info exists ::env(CROSSTALK_PROBE)]} {
  set stream [open $::env(CROSSTALK_PROBE)]
  foreach line [split [read $stream] \n] {
    if {[lindex $line 0] in {launch_clock capture_clock}} {
      set pin [get_pins [lindex $line 1]]
      puts $summary "probe_[lindex $line 0] [lindex $line 1] [get_property $pin arrival_min_rise]\
        [get_property $pin arrival_max_rise]"
    }
  }
  close $stream
}

# worst slack of each kind of check
proc check_pins {patterns} {
  set pins {}
  foreach pattern $patterns {
    set cells [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern" *]
    if {[llength $cells]} {
      lappend pins {*}[get_pins -of_objects $cells -filter "direction == input && is_clock == 0"]
    }
  }
  return $pins
}

set kinds [dict create \
  flop [check_pins $::env(CROSSTALK_FLOPS)] \
  latch [check_pins $::env(CROSSTALK_LATCHES)] \
  clock_gate [check_pins $::env(CROSSTALK_GATES)] \
  memory [check_pins $::env(FLAT_MACROS)] \
  output [all_outputs]]
foreach side {max min} {
  dict for {kind pins} $kinds {
    set paths {}
    if {[llength $pins]} {
      set paths [find_timing_paths -path_delay $side -to $pins -group_path_count 1]
    }
    if {[llength $paths] == 1} {
      puts $summary "check_$side $kind [llength $pins] [get_property $paths slack]\
        [get_full_name [get_property $paths startpoint]] [get_full_name [get_property $paths endpoint]]"
    } else {
      puts $summary "check_$side $kind [llength $pins] none"
    }
  }
  set paths [find_timing_paths -path_delay $side -from [all_inputs] -group_path_count 1]
  if {[llength $paths] == 1} {
    puts $summary "check_$side input [llength [all_inputs]] [get_property $paths slack]\
      [get_full_name [get_property $paths startpoint]] [get_full_name [get_property $paths endpoint]]"
  } else {
    puts $summary "check_$side input [llength [all_inputs]] none"
  }
}
close $summary

# failing ends with the start of their worst path, for the classes of a run record
foreach side {max min} {
  set table [open $out/failing_$side.tsv w]
  puts $table "end\tstart\tslack\tarrival\trequired"
  foreach path [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    set row [list [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    foreach property {slack arrival required} {
      lappend row [get_property $path $property]
    }
    puts $table [join $row \t]
  }
  close $table
}

report_checks -path_delay max -to [all_registers -edge_triggered -data_pins] -group_path_count 10 \
  -endpoint_path_count 1 -format end -digits 2 > $out/flops_max.txt
