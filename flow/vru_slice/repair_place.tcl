source [file join [file dirname [file normalize [info script]]] repeaters.tcl]

# setup repair
# the placement stage does not apply the barred cells itself, and without them the repair had put cells of the
# weakest drive (xp33) on long wires of the bitmap
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
