# the flat session is run as it stands with every SPEF read at the bound's coupling factor; timing.tcl is sourced
# rather than copied, so that the bound and plain flat timing time the same paths
set factor $::env(CROSSTALK_FACTOR)
rename read_spef read_spef_unscaled
proc read_spef {args} {
  read_spef_unscaled -coupling_reduction_factor $::env(CROSSTALK_FACTOR) {*}$args
}
source [file join [file dirname [info script]] timing.tcl]

# worst setup end at a flop, since a lockup latch that borrows ends at zero slack
set summary [open $::env(FLAT_OUT)/summary.txt a]
puts $summary "coupling_factor $factor"
set path [find_timing_paths -path_delay max -to [all_registers -edge_triggered -data_pins] -group_path_count 1]
if {[llength $path] != 1} {
  error "crosstalk bound: no setup path ends at a flop"
}
puts $summary "flop_max [get_property $path slack] [get_full_name [get_property $path startpoint]]\
  [get_full_name [get_property $path endpoint]]"
close $summary

report_checks -path_delay max -to [all_registers -edge_triggered -data_pins] -group_path_count 10 \
  -endpoint_path_count 1 -format end -digits 2 > $::env(FLAT_OUT)/flops_max.txt
