# setup, hold and limits after the ECO, one corner a session, as sign-off times them
foreach lib $::env(VRU_ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(VRU_OUT)/final.odb
set ::clock_tree_built 1
read_sdc $::env(VRU_SDC)
read_spef $::env(VRU_OUT)/final.spef
set corner $::env(VRU_ECO_CORNER)
set reports $::env(VRU_OUT)/reports

set out [open $reports/final_$corner.txt w]
puts $out [format "final_max_wns_%s %.2f" $corner [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $out [format "final_min_wns_%s %.2f" $corner [expr {[sta::worst_slack_cmd min] * 1e12}]]
close $out
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/final_${corner}_setup_ends.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $reports/final_${corner}_hold_ends.txt

# limits with the scan enable's tree timed, which its case analysis hides from this timer
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators > $reports/final_${corner}_electrical.txt
