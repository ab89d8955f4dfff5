# one corner a session, so that the port budgets count from the register that sign-off picks at that corner
source $::env(VRU_LAYOUT_HOOKS)
source $::env(VRU_ECO_HOOKS)
foreach lib $::env(VRU_ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(VRU_ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(VRU_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(VRU_DONT_USE)
set corner $::env(VRU_ECO_CORNER)
set reports $::env(VRU_OUT)/reports
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# repair
remove_fillers
if {$corner eq "slow"} {
  # scan_en is held by case analysis in both modes, so the router's timer left its tree without slews, where
  # sign-off found 6 pins 0.1 ps over the library's limit; the tree is timed free here, against a lower limit
  unset_case_analysis [get_ports scan_en]
  set_max_transition $::env(VRU_ECO_MAX_SLEW) [current_design]
  vru_repair_routed_design $rules M2 M7
} else {
  vru_repair_routed_hold $rules $::env(VRU_ECO_HOLD_MARGIN) M2 M7
}

# fillers
filler_placement $::env(VRU_FILL_CELLS)
global_connect
check_placement
vru_check_routes $reports/eco_${corner}_drc.rpt
write_db $::env(VRU_ECO_OUT)

# figures at this corner
set out [open $reports/eco_$corner.txt w]
extract_parasitics -ext_model_file $rules
puts $out [format "eco_max_wns_%s %.2f" $corner [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $out [format "eco_min_wns_%s %.2f" $corner [expr {[sta::worst_slack_cmd min] * 1e12}]]
close $out
report_check_types -max_slew -max_capacitance -violators > $reports/eco_${corner}_electrical.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $reports/eco_${corner}_hold_ends.txt

# the final database, netlist, DEF and parasitics follow the last session
if {[info exists ::env(VRU_ECO_FINAL)]} {
  write_def $::env(VRU_OUT)/final.def
  write_verilog $::env(VRU_OUT)/final.v
  write_spef $::env(VRU_OUT)/final.spef
}
