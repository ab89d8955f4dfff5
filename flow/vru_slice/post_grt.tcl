# slew and load after the hold repair
# the hold repair on the global routes can leave a hold cell of the weakest drive on a long wire (one into a list
# memory's pin broke the slew and load limits in sign-off), so the design repair runs once more behind it
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental
