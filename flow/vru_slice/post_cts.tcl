# port budgets after the tree
# the budgets count from the mean clock arrival, which exists only once the tree is built
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)

# hold into the list memories
# their write data and addresses met hold at FF partly on wire delay, which the crosstalk bound takes away with the
# coupling (19 ps on the write data), so their clock pins ask the repair for more hold than the SDC's uncertainty
set memory_clock_pins {}
foreach cell [get_cells -filter "ref_name == $::env(MEMORY_HOLD_CELL)" -hierarchical *] {
  lappend memory_clock_pins {*}[get_pins -of_objects $cell -filter "is_clock == 1"]
}
if {[llength $memory_clock_pins] == 0} {
  error "post_cts: no clock pin of $::env(MEMORY_HOLD_CELL)"
}
set_clock_uncertainty -hold $::env(MEMORY_HOLD_UNCERTAINTY) $memory_clock_pins

estimate_parasitics -placement
repair_timing_helper
detailed_placement
