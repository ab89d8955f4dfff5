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

# earliest change of each output after the mean arrival, with no budget or uncertainty in the way, which is how long
# the slice can promise to hold it
set_clock_uncertainty -hold 0 [get_clocks clk]
set_output_delay {*}[at_mean_arrival clk] -min 0 [all_outputs]
set out [open $::env(BUDGET_TABLE) a]
foreach port [all_outputs] {
  puts $out "output\t[get_full_name $port]\t[get_property $port slack_min]"
}
close $out
