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

# port budgets pinned to the reference's arrival in plain timing
# a -reference_pin would follow the block's clock wires into the bound; the pin's arrival is taken once, with plain
# parasitics, as the timer takes it for each side (inputs late for setup and early for hold, outputs the reverse)
set crosstalk_pinned {}
proc pinned_delay {command args} {
  set at [lsearch -exact $args -reference_pin]
  if {$at < 0} {
    return [$command {*}$args]
  }
  set pin [lindex $args $at+1]
  set args [lreplace $args $at $at+1]
  set delay [lindex $args end-1]
  if {![string is double -strict $delay] || ("-max" in $args) == ("-min" in $args)} {
    error "crosstalk bound: can't pin $command $args"
  }
  set late [expr {"-max" in $args}]
  if {$command eq "set_output_delay_plain"} {
    set late [expr {!$late}]
  }
  set arrival [get_property $pin arrival_[expr {$late ? "max" : "min"}]_rise]
  if {$command eq "set_input_delay_plain"} {
    set value [expr {$delay + $arrival}]
  } else {
    set value [expr {$delay - $arrival}]
  }
  set ::crosstalk_reference [list [get_full_name $pin] [get_property $pin arrival_min_rise] \
    [get_property $pin arrival_max_rise]]
  lappend ::crosstalk_pinned [list $command [expr {"-max" in $args ? "max" : "min"}] $delay $value]
  $command {*}[lreplace $args end-1 end-1 $value]
}

rename read_sdc read_sdc_plain
proc read_sdc {args} {
  set_operating_conditions -analysis_type on_chip_variation

  rename set_input_delay set_input_delay_plain
  rename set_output_delay set_output_delay_plain
  proc set_input_delay {args} { pinned_delay set_input_delay_plain {*}$args }
  proc set_output_delay {args} { pinned_delay set_output_delay_plain {*}$args }
  read_sdc_plain {*}$args
  rename set_input_delay {}
  rename set_output_delay {}
  rename set_input_delay_plain set_input_delay
  rename set_output_delay_plain set_output_delay
  if {[llength $::crosstalk_pinned] == 0} {
    error "crosstalk bound: no port budget counts from a reference pin"
  }

  foreach spef $::crosstalk_spef_reads {
    read_spef_plain -max -coupling_reduction_factor $::late_factor {*}$spef
    read_spef_plain -min -coupling_reduction_factor $::early_factor {*}$spef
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
foreach delay $crosstalk_pinned {
  puts $summary "pinned_delay [join $delay { }]"
}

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
