source [file dirname [info script]]/read_corners.tcl
source $::env(VRU_LAYOUT_HOOKS)
read_db $::env(VRU_OUT)/grt.odb
set ::clock_tree_built 1
read_sdc $::env(VRU_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(VRU_DONT_USE)
set block [ord::get_db_block]
set reports $::env(VRU_OUT)/reports
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/route_drc.rpt

# keep-out of the clock trunk, up to the split first, then the split, then the tree's branches along the spine, each
# followed by routing the nets that it moved
source [file dirname [info script]]/trunk_keepout.tcl
lassign [trunk_groups] trunk split
set steps [list trunk $trunk $trunk split $split [concat $trunk $split]]
if {$::env(VRU_TRUNK_TREE_LENGTH) > 0} {
  set tree [trunk_tree_nets $::env(VRU_TRUNK_TREE_LENGTH)]
  lappend steps tree $tree [concat $trunk $split $tree]
}
foreach {step around kept} $steps {
  if {[trunk_keepout $reports/trunk_keepout_${step}_drc.rpt $around $kept]} {
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/route_drc.rpt
  }
}
write_db $::env(VRU_OUT)/route_detailed.odb

# repair on extracted wires
vru_repair_routed $rules $::env(VRU_SETUP_MARGIN) $::env(VRU_HOLD_MARGIN) M2 M7

# fillers
filler_placement $::env(VRU_FILL_CELLS)
global_connect
check_placement
vru_check_routes $reports/route_drc.rpt

# the database and DEF are written ahead of extraction, which drops the router's patches
write_db $::env(VRU_OUT)/route.odb
write_def $::env(VRU_OUT)/routed.def
write_verilog $::env(VRU_OUT)/routed.v

extract_parasitics -ext_model_file $rules
write_spef $::env(VRU_OUT)/routed.spef
read_spef -corner slow $::env(VRU_OUT)/routed.spef
read_spef -corner fast $::env(VRU_OUT)/routed.spef
source [file dirname [info script]]/report.tcl
report_stage route
