# port budgets after the tree
# the budgets count from the mean clock arrival, which exists only once the tree is built
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
