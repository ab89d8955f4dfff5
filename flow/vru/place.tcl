source [file dirname [info script]]/read.tcl
source $::env(VRU_LAYOUT_HOOKS)
read_db $::env(VRU_OUT)/floorplan.odb
read_sdc $::env(VRU_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* DLL* DHL* SDFL*}
vru_repair_settings

# until the tree is built, the slices' clock pins lead the spine's registers by the insertion that their views
# state, as the top's tree will lead the stations by it; this setting adds to that lead, and is 0 on the routed views
set slice_clocks [get_pins -of_objects [get_cells -filter "ref_name == vru_slice" *] -filter "name == clk"]
set_clock_latency -$::env(VRU_SLICE_LATENCY) $slice_clocks

set reports $::env(VRU_OUT)/reports
file mkdir $reports

# global placement, then the chains by location
global_placement -timing_driven -skip_io -density $::env(VRU_PLACE_DENSITY)
# the station and status-return registers are legalized into their regions first, which can move them tens of um,
# so that the stitch sees where they stay
detailed_placement
source [file dirname [info script]]/scan_stitch.tcl
source [file dirname [info script]]/scan_enable_tree.tcl
global_connect

# station hops, ahead of generic repair, which would otherwise buffer them first
source [file dirname [info script]]/spine_hops.tcl
global_connect

# repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement
source [file dirname [info script]]/scan_hops.tcl

# reports
estimate_parasitics -placement
report_worst_slack -max > $reports/place_wns.txt
report_tns >> $reports/place_wns.txt
report_worst_slack -min >> $reports/place_wns.txt
report_checks -path_delay max -group_path_count 1000 -slack_max 0 -format end > $reports/place_ends.txt
report_checks -path_delay max -group_path_count 20 -format end -from [all_registers -clock_pins] \
  > $reports/place_ends_registers.txt
report_checks -path_delay max -group_path_count 20 -format end -from [all_inputs] > $reports/place_ends_inputs.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area > $reports/place_area.txt

write_db $::env(VRU_OUT)/placed.odb
write_def $::env(VRU_OUT)/placed.def
