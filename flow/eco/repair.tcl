# timing repair of the ECO by sizes and buffers, on extracted wires, with every start cell kept where it is
source $::env(VRU_MASK_ECO_HOOKS)
source $::env(VRU_LAYOUT_HOOKS)
source [file dirname [info script]]/../vru/read_corners.tcl
read_db $::env(ECO_OUT)/route.odb
set ::clock_tree_built 1
read_sdc $::env(VRU_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(VRU_DONT_USE)
set block [ord::get_db_block]
set reports $::env(ECO_OUT)/reports
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# the base's cells keep their size and place; only the new cells and new buffers may change
set start [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match eco_mask_* $name] || [string match {u_spine.u_config_regs.slice_mask*} $name]} continue
  dict set start $name [list [$inst getLocation] [$inst getPlacementStatus]]
  if {[$inst isPlaced]} {
    $inst setPlacementStatus FIRM
  }
}
set_dont_touch [get_cells *]
unset_dont_touch [get_cells {eco_mask_* u_spine.u_config_regs.slice_mask*}]

# setup is judged at the flops, since a lockup latch that borrows ends at zero slack by design
extract_parasitics -ext_model_file $rules
set flop_path [lindex [find_timing_paths -path_delay max -to [all_registers -edge_triggered -data_pins]] 0]
set setup [expr {[$flop_path slack] * 1e12}]
set out [open $reports/repair_before.txt w]
puts $out [format "setup_wns_flops_slow %.2f" $setup]
puts $out [format "hold_wns_fast %.2f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
close $out

global_route -start_incremental
if {$setup < $::env(ECO_SETUP_MARGIN)} {
  vru_mask_eco_repair_setup $::env(ECO_SETUP_MARGIN)
}
vru_mask_eco_repair_hold $::env(VRU_ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN)
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} continue
  lassign [dict get $start $name] location status
  if {[$inst getLocation] ne $location} {
    error "eco: start cell $name moved"
  }
  $inst setPlacementStatus $status
}
unset_dont_touch [get_cells *]
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/repair_drc.rpt
write_db $::env(ECO_OUT)/repair.odb
