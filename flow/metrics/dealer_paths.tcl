# worst setup path from each bit of the slice mask through the dealer, and the worst start through the gate where the
# bit joins its slice's eligibility, on one routed top at one corner
foreach lib $::env(DEALER_LIBS) {
  read_liberty $lib
}
read_db $::env(DEALER_ODB)
set ::clock_tree_built 1
read_sdc $::env(DEALER_SDC)
read_spef $::env(DEALER_SPEF)

# mask register, by the names that synthesis gives its flops
set block [ord::get_db_block]
array set mask_flop {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_spine\.u_config_regs\.slice_mask\\?\[(\d+)\\?\]} $name -> bit]} {
    if {[info exists mask_flop($bit)]} {
      error "dealer paths: two flops for mask bit $bit, $mask_flop($bit) and $name"
    }
    set mask_flop($bit) $name
  }
}
set slices $::env(DEALER_SLICES)
for {set s 0} {$s < $slices} {incr s} {
  if {![info exists mask_flop($s)]} {
    error "dealer paths: no flop for mask bit $s"
  }
}

# The join is the first cell of more than one input on the bit's worst path. Buffers and inverters ahead of it are
# passed over, since they carry the bit alone.
proc join_pin {path} {
  set pins [lmap point [$path points] {$point pin}]
  foreach pin [lrange $pins 1 end] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[llength [get_pins -of_objects $cell -filter "direction == input"]] > 1} {
      return $pin
    }
  }
  return ""
}

set out [open $::env(DEALER_REPORT) w]
puts $out "slice mask_slack_ps mask_end join worst_start worst_slack_ps"
set joins {}
for {set s 0} {$s < $slices} {incr s} {
  set flop [get_cells $mask_flop($s)]
  set path [lindex [find_timing_paths -path_delay max -from $flop] 0]
  if {$path eq ""} {
    error "dealer paths: no setup path from $mask_flop($s)"
  }
  set pin [join_pin $path]
  if {$pin eq ""} {
    error "dealer paths: no gate of two inputs on the path from $mask_flop($s)"
  }
  lappend joins $pin
  set worst [lindex [find_timing_paths -path_delay max -through $pin] 0]
  puts $out [format "%d %.1f %s %s %s %.1f" $s [expr {[$path slack] * 1e12}] [get_full_name [$path endpoint]] \
    [get_full_name $pin] [get_full_name [$worst startpoint]] [expr {[$worst slack] * 1e12}]]
}
close $out
report_checks -path_delay max -through $joins -digits 1 > $::env(DEALER_REPORT).path
puts "dealer paths done"
