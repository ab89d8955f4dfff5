define_corners slow fast
foreach lib $::env(SLICE_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(SLICE_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(SLICE_ODB)
read_sdc $::env(SLICE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set reports $::env(SLICE_REPORTS)
set stage $::env(SLICE_STAGE)
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/${stage}_hold.txt

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]
set cell_area 0
set macro_area 0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILLER* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}

set out [open $reports/${stage}.txt w]
puts $out [format "stage %s" $stage]
puts $out [format "setup_wns_slow_ps %.1f" [worst_slack -max -corner slow]]
puts $out [format "setup_tns_slow_ps %.1f" [total_negative_slack -max -corner slow]]
puts $out [format "hold_wns_fast_ps %.1f" [worst_slack -min -corner fast]]
puts $out [format "cells %d" $cells]
puts $out [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $out [format "cell_area_um2 %.1f" $cell_area]
puts $out [format "macro_area_um2 %.1f" $macro_area]
puts $out [format "core_area_um2 %.1f" $core_area]
puts $out [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $out
