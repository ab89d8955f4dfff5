# timing of scan_en, which both modes hold by case analysis: one corner a session, both levels flat
# scan_en is timed here as an input that changes at the budget reference, to every scan flop and clock gate that it
# reaches, so that the integration notes can state how long before a clock edge it must settle and how soon after
# one it may change
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier $::env(FLAT_TOP)
read_spef $::env(FLAT_TOP_SPEF)
set slices [get_cells -quiet -filter "ref_name == $::env(FLAT_SLICE)" *]
if {[llength $slices] != $::env(FLAT_SLICES)} {
  error "scan enable: [llength $slices] instances of $::env(FLAT_SLICE), not $::env(FLAT_SLICES)"
}
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

set port [get_ports scan_en]
unset_case_analysis $port
source /opt/signoff/sdc.tcl
set reference [at_mean_arrival clk]
set_input_delay {*}$reference -max 0 $port
set_input_delay {*}$reference -min 0 $port

set out [open $::env(FLAT_OUT) w]
puts $out "corner $::env(FLAT_CORNER)"
puts $out "period_ps [get_property [get_clocks clk] period]"
foreach side {max min} name {setup hold} {
  set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] != 1} {
    error "scan enable: no $name path from scan_en"
  }
  set path [lindex $paths 0]
  puts $out [format "%s_slack_ps %.1f" $name [get_property $path slack]]
  puts $out "${name}_endpoint [get_full_name [get_property $path endpoint]]"
}
set ends [llength [get_fanout -from $port -endpoints_only -flat]]
puts $out "endpoints $ends"
close $out
