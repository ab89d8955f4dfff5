# one corner and one mode a session: with several corners loaded the fast corner takes slow delays
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier $::env(FLAT_TOP)

# cells without a timing view are left empty by the link, which only the physical cells may be
foreach cell [get_cells -quiet -hierarchical -filter "is_hierarchical == 0 && liberty_cell == NULL" *] {
  set master [get_property $cell ref_name]
  set physical 0
  foreach pattern $::env(FLAT_PHYSICAL_CELLS) {
    if {[string match $pattern $master]} {
      set physical 1
    }
  }
  if {!$physical} {
    error "flat timing: $master ([get_full_name $cell]) has no timing view"
  }
}

# parasitics of the top and of every slice copy
read_spef $::env(FLAT_TOP_SPEF)
set slices [get_cells -quiet -filter "ref_name == $::env(FLAT_SLICE)" *]
if {[llength $slices] == 0} {
  error "flat timing: no instance of $::env(FLAT_SLICE) in $::env(FLAT_TOP)"
}
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

set out $::env(FLAT_OUT)
file mkdir $out
set summary [open $out/summary.txt w]
puts $summary "corner $::env(FLAT_CORNER)"
puts $summary "mode $::env(SIGNOFF_MODE)"
puts $summary "slices [llength $slices]"

# drivers left without parasitics
# unconnected outputs (a half adder's unused carry, a macro's unread bits) have no wire and are left out
report_parasitic_annotation -report_unannotated > $out/unannotated.txt
set listed 0
set loaded 0
set stream [open $out/unannotated.txt]
foreach line [split [read $stream] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  incr listed
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr loaded
    puts "unannotated driver with loads: $name"
  }
}
close $stream
puts $summary "unannotated_drivers $listed"
puts $summary "unannotated_loaded $loaded"

# reference of the port budgets, which the constraints take at the mean clock arrival of the registers
set reference [lindex [at_mean_arrival clk] end]
if {$reference ne "clk"} {
  puts $summary "budget_reference [get_full_name $reference] [get_property $reference arrival_min_rise]\
    [get_property $reference arrival_max_rise]"
}

# slack and violating ends
foreach side {max min} {
  puts $summary "wns_$side [worst_slack -$side]"
  puts $summary "tns_$side [total_negative_slack -$side]"
  report_checks -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 -format end \
    -digits 2 > $out/violations_$side.txt
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format json > $out/paths_all_$side.json
  report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 2 > $out/worst_$side.txt
}

# paths from and to the top's ports, and those between registers alone
foreach side {max min} {
  set report [list report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 -format json]
  {*}$report -from [all_inputs] > $out/paths_inputs_$side.json
  {*}$report -to [all_outputs] > $out/paths_outputs_$side.json
  {*}$report -from [all_registers -clock_pins] -to [all_registers -data_pins] > $out/paths_registers_$side.json
}
close $summary

# slice port registers, by the layout's rule: the register that captures an input on D, or drives an output,
# through buffers and inverters only
proc is_register {cell} {
  string match $::env(FLAT_PORT_CELLS) $cell
}

proc is_repeater {cell} {
  regexp {^(BUF|INV|HB)} $cell
}

proc readers {net depth} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set inst [get_property $pin instance]
    set cell [get_property $inst ref_name]
    if {[is_register $cell]} {
      if {[get_property $pin name] eq "D"} {
        lappend found [get_full_name $inst]
      }
    } elseif {$depth > 0 && [is_repeater $cell]} {
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {$next ne ""} {
          lappend found {*}[readers $next [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

proc driver {net depth} {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [get_property $pin instance]
    set cell [get_property $inst ref_name]
    if {[is_register $cell]} {
      return [get_full_name $inst]
    }
    if {$depth > 0 && [is_repeater $cell]} {
      foreach input [get_pins -of_objects $inst -filter "direction == input"] {
        set next [get_nets -quiet -of_objects $input]
        if {$next ne ""} {
          return [driver $next [expr {$depth - 1}]]
        }
      }
    }
  }
  return ""
}

# placement and hold repair put repeaters ahead of the port registers after the floorplan, where the layout's rule
# went through two, so the walk here goes through up to eight
set depth 8

# each port register with the top registers across the boundary that launch into it or capture from it
set registers [open $out/port_registers.tsv w]
puts $registers "slice\tport\tdirection\tregister\tpartners"
foreach slice $slices {
  set prefix [get_full_name $slice]
  dict set inputs $prefix {}
  dict set outputs $prefix {}
  foreach pin [get_pins -of_objects $slice] {
    set port [get_property $pin name]
    set skipped 0
    foreach pattern $::env(FLAT_PORT_SKIP) {
      if {[string match $pattern $port]} {
        set skipped 1
      }
    }
    if {$skipped} continue
    set net [get_nets -quiet "$prefix/$port"]
    if {$net eq ""} continue
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      set found [lsort -unique [readers $net $depth]]
      set partners [lmap start [get_fanin -to $pin -startpoints_only] { get_full_name $start }]
      dict lappend inputs $prefix {*}$found
    } else {
      set found [driver $net $depth]
      set partners [lmap end [get_fanout -from $pin -endpoints_only] { get_full_name $end }]
      dict lappend outputs $prefix {*}$found
    }
    foreach register $found {
      puts $registers "$prefix\t$port\t$direction\t$register\t[join [lsort -unique $partners] { }]"
    }
  }
}
close $registers

# spine stations
set stations {}
foreach cell [all_registers -cells] {
  if {[regexp $::env(FLAT_STATIONS) [get_full_name $cell]]} {
    lappend stations $cell
  }
}
if {[llength $stations] == 0} {
  error "flat timing: no register matches $::env(FLAT_STATIONS)"
}

# paths between the levels, each slice and direction apart: all that cross its pins (scan included), and those
# between the spine stations and its port registers
foreach slice $slices {
  set prefix [get_full_name $slice]
  set index [regsub -all {\D} [lindex [split $prefix .] 0] ""]
  set entry [get_cells [dict get $inputs $prefix]]
  set exit [get_cells [dict get $outputs $prefix]]
  foreach side {max min} {
    set report [list report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 -format json]
    {*}$report -through [get_pins -of_objects $slice -filter "direction == input"] > $out/cross_${index}_in_all_$side.json
    {*}$report -through [get_pins -of_objects $slice -filter "direction == output"] > $out/cross_${index}_out_all_$side.json
    {*}$report -from $stations -to $entry > $out/cross_${index}_in_station_$side.json
    {*}$report -from $exit -to $stations > $out/cross_${index}_out_station_$side.json
  }
}

# clock arrival at every register and macro clock pin, in the session's corner
if {$::env(FLAT_CLOCKS)} {
  set table [open $out/arrivals.tsv w]
  puts $table "pin\tcell\tearly\tlate"
  set pins [all_registers -clock_pins]
  foreach macro $::env(FLAT_MACROS) {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $macro" *] {
      lappend pins {*}[get_pins -of_objects $cell -filter "is_clock == 1"]
    }
  }
  set written {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $written $name]} continue
    dict set written $name 1
    set cell [get_property [get_property $pin instance] ref_name]
    puts $table "$name\t$cell\t[get_property $pin arrival_min_rise]\t[get_property $pin arrival_max_rise]"
  }
  close $table
}
