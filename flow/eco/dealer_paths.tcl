# worst setup path through each slice's eligibility gate in the dealer, at one corner, on one top
foreach lib $::env(VRU_ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(DEALER_ODB)
set ::clock_tree_built 1
read_sdc $::env(VRU_SDC)
read_spef $::env(DEALER_SPEF)

set gates [split [string trim [read [open $::env(DEALER_GATES)]]] \n]
if {[llength $gates] != 8} {
  error "dealer paths: [llength $gates] gates listed, 8 expected"
}
set out [open $::env(DEALER_REPORT) w]
set slice 0
foreach gate $gates {
  set pin [get_pins -quiet "$gate/Y"]
  if {$pin eq ""} {
    error "dealer paths: no gate $gate"
  }
  set path [lindex [find_timing_paths -path_delay max -through $pin] 0]
  if {$path eq ""} {
    error "dealer paths: no path through $gate"
  }
  puts $out [format "slice %d %s slack %.1f ps from %s to %s" $slice $gate [expr {[$path slack] * 1e12}] \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  incr slice
}
set worst [lindex [find_timing_paths -path_delay max -through [get_pins -quiet [lmap gate $gates {string cat $gate /Y}]]] 0]
report_checks -path_delay max -through [get_pins [lmap gate $gates {string cat $gate /Y}]] -digits 1 > $::env(DEALER_REPORT).path
close $out
