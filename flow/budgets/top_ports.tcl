# arrival and required times at every slice pin of the routed top, at one corner
foreach lib $::env(BUDGET_LIBS) {
  read_liberty $lib
}
read_db $::env(BUDGET_ODB)
set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)
read_spef $::env(BUDGET_SPEF)

set out [open $::env(BUDGET_TABLE) w]
puts $out "instance\tpin\tdirection\tarrival_max\tarrival_min\tarrival_max_rise\tarrival_min_rise\trequired_max\trequired_min\tslack_max\tslack_min"
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] ne $::env(BUDGET_BLOCK)} {
    continue
  }
  set instance [get_full_name $cell]
  foreach pin [get_pins -of_objects $cell] {
    set values {}
    foreach property {arrival_max arrival_min arrival_max_rise arrival_min_rise required_max required_min slack_max slack_min} {
      lappend values [get_property $pin $property]
    }
    puts $out [join [list $instance [get_property $pin lib_pin_name] [get_property $pin direction] {*}$values] "\t"]
  }
}
close $out
