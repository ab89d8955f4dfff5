read_db $::env(CELL_KINDS_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set kinds {logic registers clock_tree hold_buffers repair_buffers port_buffers taps end_caps ties fill decap blocks}

proc master_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

proc add {table key value} {
  upvar $table sums
  if {![info exists sums($key)]} { set sums($key) 0 }
  set sums($key) [expr {$sums($key) + $value}]
}

proc plain_kind {master} {
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock] || $type eq "BLOCK"} { return blocks }
  if {[string match DECAP* $name]} { return decap }
  if {$type eq "CORE_SPACER" || [string match FILLER* $name]} { return fill }
  if {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} { return taps }
  if {[string match CORE_TIE* $type] || [string match TIE* $name]} { return ties }
  if {[string match ICG* $name]} { return clock_tree }
  if {[regexp {^(DFF|SDF|DLL|DLH|DHL|DHH|ASYNC)} $name]} { return registers }
  if {[regexp {^(BUF|INV|HB|CKINV)} $name]} { return buffer }
  return logic
}

# synthesized netlist
# instance lines are "MASTER NAME (", and escapes are dropped on both sides, since the netlist and the database escape names differently
set synthesized [dict create]
set netlist [open $::env(CELL_KINDS_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+\\?(\S+)\s+\(} $line -> master_name name]} continue
  if {$master_name in {module input output inout wire assign}} continue
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} continue
  set kind [plain_kind $master]
  dict set synthesized $name $kind
  if {$kind eq "buffer"} { set kind logic }
  add synth_count $kind 1
  add synth_area $kind [master_area $master]
}
close $netlist

# placed cells
set added 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  set original [dict exists $synthesized $name]
  if {$original && [dict get $synthesized $name] eq "registers"} {
    dict set synthesized $name placed
  }
  set kind [plain_kind $master]

  # buffers and inverters by what they serve
  # a netlist buffer stays logic; clock nets are marked by the tree builder and the trunk
  if {$kind eq "buffer"} {
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
    }
    if {$original} {
      set kind logic
    } elseif {$clock || [regexp {^(clkbuf|clkload|clk_)} $name]} {
      set kind clock_tree
    } elseif {[regexp {^hold\d} $name]} {
      set kind hold_buffers
    } elseif {[regexp {^(input|output)\d} $name]} {
      set kind port_buffers
    } else {
      set kind repair_buffers
      regexp {^([A-Za-z_]+?)_?\d+$} [lindex [split $name .] end] -> prefix
      if {![info exists prefix]} { set prefix other }
      add repair_names $prefix 1
      unset prefix
    }
  }
  if {$kind eq "taps" && [string match PHY_EDGE* $name]} { set kind end_caps }
  if {!$original && $kind ni {taps end_caps fill decap}} { incr added }
  add count $kind 1
  add area $kind [master_area $master]
}

# every register of the netlist keeps its name through the flow, so a missing one means the wrong netlist
set missing [llength [dict keys [dict filter $synthesized value registers]]]
if {$missing > 0} {
  error "$missing registers of $::env(CELL_KINDS_NETLIST) are not placed in $::env(CELL_KINDS_ODB)"
}

# table
set out [open $::env(CELL_KINDS_OUT) a]
puts $out "$::env(CELL_KINDS_LEVEL) [file tail $::env(CELL_KINDS_ODB)]"
puts $out [format "  %-16s %8s %12s %12s %12s" kind cells "area um2" synthesized "area um2"]
set total_cells 0
set total_synth 0
foreach kind $kinds {
  foreach table {count area synth_count synth_area} {
    add $table $kind 0
  }
  set cells $count($kind)
  set synth $synth_count($kind)
  if {$cells == 0 && $synth == 0} continue
  puts $out [format "  %-16s %8d %12.2f %12d %12.2f" $kind $cells $area($kind) $synth $synth_area($kind)]
  incr total_cells $cells
  incr total_synth $synth
}
puts $out [format "  %-16s %8d %12s %12d" total $total_cells "" $total_synth]
puts $out [format "  %-16s %8d" "added cells" $added]
foreach prefix [lsort [array names repair_names]] {
  puts $out [format "  %-16s %8d" "repair $prefix" $repair_names($prefix)]
}
puts $out ""
close $out
