# setup repair under the bound's late parasitics
# the compactor's read, the depth test's compare and the bitmap's sets meet plain timing by 50 to 90 ps and miss the
# crosstalk bound on a few long nets with weak drivers, so the routed slice is timed with the bound's coupling factors
# and repaired there, and the router then takes the nets that the repair touched
set spef $::env(RESULTS_DIR)/5_2_bound.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner -max -coupling_reduction_factor $::env(BOUND_LATE_FACTOR) $spef
  read_spef -corner $corner -min -coupling_reduction_factor $::env(BOUND_EARLY_FACTOR) $spef
}
report_worst_slack -max
report_tns

set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
repair_timing -setup -setup_margin $::env(BOUND_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_last_gasp -repair_tns 100 \
  -verbose
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1

# the bound's figures once routed again
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner -max -coupling_reduction_factor $::env(BOUND_LATE_FACTOR) $spef
  read_spef -corner $corner -min -coupling_reduction_factor $::env(BOUND_EARLY_FACTOR) $spef
}
report_worst_slack -max
report_tns
report_worst_slack -min
