# figures of a stage: slack at both corners, clock arrivals by kind of sink, cells and hold buffers

proc clock_arrival {pin corner} {
  sta::with_output_to_variable text {report_arrival -scene $corner $pin}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# kind of each clock sink: the slices' clock pins, the stations and status returns, the port registers of
# each end, and the other registers of the spine
proc sink_kind {inst} {
  if {[[$inst getMaster] getName] eq "vru_slice"} {
    return slice
  }
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    set name [$group getName]
    if {[string match station_* $name]} {
      return station
    }
    if {$name eq "port_registers_west"} {
      return west_port
    }
    if {$name eq "port_registers_east"} {
      return east_port
    }
  }
  return spine
}

proc report_stage {stage} {
  global reports block
  set out [open $reports/$stage.txt w]
  foreach {corner side} {slow max fast min slow min} {
    sta::with_output_to_variable text {report_checks -path_delay $side -scene $corner -format slack_only}
    regexp {clk\s+([-0-9.]+)} $text -> slack
    puts $out "${stage}_${side}_wns_$corner $slack"
  }
  sta::with_output_to_variable text {report_tns -max}
  regexp {([-0-9.]+)\s*$} [string trim $text] -> tns
  puts $out "${stage}_tns $tns"

  # clock arrivals, midway between early and late, in ps
  set arrivals {}
  foreach pin [all_registers -rise_clock clk -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set kind [sink_kind $inst]
    foreach corner {slow fast} {
      set at [clock_arrival [get_full_name $pin] $corner]
      if {$at ne ""} {
        dict lappend arrivals $kind,$corner $at
      }
    }
  }
  foreach kind {slice station west_port east_port spine} {
    foreach corner {slow fast} {
      if {![dict exists $arrivals $kind,$corner]} continue
      set values [dict get $arrivals $kind,$corner]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $out [format "%s_clock_%s_%s %.1f %.1f %.1f %d" $stage $kind $corner $mean \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
    }
  }

  # cells
  set unit [$block getDbUnitsPerMicron]
  set cell_area 0
  set hold_area 0
  set cells 0
  set hold 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match HB* [$master getName]] || [string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold
    }
  }
  puts $out [format "%s_cells %d %.1f" $stage $cells $cell_area]
  puts $out [format "%s_hold_buffers %d %.1f %.2f" $stage $hold $hold_area [expr {100 * $hold_area / $cell_area}]]
  close $out

  report_checks -path_delay max -scene slow -group_path_count 20 -endpoint_path_count 1 -format end > $reports/${stage}_setup_ends.txt
  report_checks -path_delay max -scene slow -group_path_count 3 -fields {slew cap fanout} -format full_clock_expanded \
    > $reports/${stage}_setup.txt
  report_checks -path_delay min -scene fast -group_path_count 20 -endpoint_path_count 1 -format end > $reports/${stage}_hold_ends.txt
  report_checks -path_delay min -scene fast -group_path_count 3 -format full_clock_expanded > $reports/${stage}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
  report_clock_skew > $reports/${stage}_skew.txt
}
