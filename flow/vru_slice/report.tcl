define_corners slow fast
foreach lib $::env(SLICE_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(SLICE_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(SLICE_ODB)
set stage $::env(SLICE_STAGE)
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc $::env(SLICE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# parasitics
# the extracted SPEF of a routed database is read once for each corner, or the fast corner keeps estimates
if {[info exists ::env(SLICE_SPEF)]} {
  read_spef -corner slow $::env(SLICE_SPEF)
  read_spef -corner fast $::env(SLICE_SPEF)
} elseif {$stage eq "grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set reports $::env(SLICE_REPORTS)
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/${stage}_hold.txt

# areas
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]
set cell_area 0
set macro_area 0
set hold_area 0
set cells 0
set slvt 0
set hold 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match DECAP* [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold
  }
}

set out [open $reports/${stage}.txt w]
puts $out [format "stage %s" $stage]
puts $out [format "setup_wns_slow_ps %.1f" [worst_slack -max -corner slow]]
puts $out [format "setup_tns_slow_ps %.1f" [total_negative_slack -max -corner slow]]
puts $out [format "setup_wns_fast_ps %.1f" [worst_slack -max -corner fast]]
puts $out [format "hold_wns_fast_ps %.1f" [worst_slack -min -corner fast]]
puts $out [format "hold_wns_slow_ps %.1f" [worst_slack -min -corner slow]]
puts $out [format "cells %d" $cells]
puts $out [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $out [format "hold_buffers %d" $hold]
puts $out [format "hold_buffer_area_pct %.2f" [expr {100.0 * $hold_area / $cell_area}]]
puts $out [format "cell_area_um2 %.1f" $cell_area]
puts $out [format "macro_area_um2 %.1f" $macro_area]
puts $out [format "core_area_um2 %.1f" $core_area]
puts $out [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# clock tree
# latency and skew at the register and macro clock pins, once with the SDC's derates and once without, since the
# skew target counts the tree alone
if {$stage ne "place"} {
  foreach derated {1 0} {
    if {!$derated} {
      unset_timing_derate
    }
    set suffix [expr {$derated ? "" : "_no_derate"}]
    foreach corner {slow fast} {
      set file $reports/${stage}_clock_${corner}${suffix}.txt
      report_clock_latency -corner $corner -digits 1 > $file
      set channel [open $file]
      regexp {\n\s*([-\d.]+)\s+([-\d.]+) latency} [read $channel] -> early late
      close $channel
      puts $out [format "clock_latency_%s%s_ps %.1f %.1f" $corner $suffix $early $late]
      puts $out [format "clock_skew_%s%s_ps %.1f" $corner $suffix [expr {$late - $early}]]
      if {$derated} {
        puts $out [format "clock_mean_arrival_%s_ps %.1f" $corner [mean_clock_arrival clk $corner]]
      }
    }
  }
}
close $out
