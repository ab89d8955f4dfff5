source [file dirname [info script]]/read_corners.tcl
read_db $::env(VRU_OUT)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(VRU_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(VRU_DONT_USE)
set block [ord::get_db_block]
set reports $::env(VRU_OUT)/reports

# layers
# signals and clocks on M2 to M7; M8 and M9 carry the supply mesh alone
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 $::env(VRU_LAYER_ADJUSTMENT)

global_route -congestion_iterations 100 -congestion_report_file $reports/grt_congestion.rpt
estimate_parasitics -global_routing
source [file dirname [info script]]/report.tcl
report_stage grt_before_repair
source [file dirname [info script]]/hop_spacing.tcl

# hold cells that setup can't spare, on the global routes' parasitics (see hold_recovery.tcl)
source [file dirname [info script]]/hold_recovery.tcl
vru_recover_hold_cells $::env(VRU_HOLD_RECOVERY_SETUP) $::env(VRU_HOLD_MARGIN) $::env(VRU_HOLD_RECOVERY_GUARD)
estimate_parasitics -global_routing

# repair on the global routes
# the routes of long nets, the scan enable's tree among them, load their drivers more than placement foretold
if {$::env(VRU_GRT_DESIGN_REPAIR)} {
  repair_design
}
repair_timing -setup -skip_pin_swap
# the global routes put the stations about 9 ps later against the slices at FF than the routed design does, so
# hold is repaired here only where it fails by more than that, and finished by the ECO on extracted routes
repair_timing -hold -hold_margin $::env(VRU_GRT_HOLD_MARGIN)
detailed_placement
check_placement
global_route -congestion_iterations 100 -congestion_report_file $reports/grt_congestion.rpt
estimate_parasitics -global_routing
report_stage grt

write_db $::env(VRU_OUT)/grt.odb
