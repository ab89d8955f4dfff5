# mean clock arrival at the slice's registers, the origin of its port budgets, at one corner
foreach lib $::env(BUDGET_LIBS) {
  read_liberty $lib
}
read_db $::env(BUDGET_ODB)
set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)
read_spef $::env(BUDGET_SPEF)

set out [open $::env(BUDGET_TABLE) w]
puts $out "mean_register\t[mean_clock_arrival clk]"
close $out
