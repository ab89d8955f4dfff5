# spacing rule for the station hops with the least slack under the crosstalk bound
# The hops are ranked on the global routes with every layer's capacitance at the bound's late value (coupling
# counted twice), and the VRU_HOP_RULE_COUNT worst chains get twice the spacing on every wire of the chain. The
# channel's track budget sets the count (design specification, Spine channel tracks).
proc hop_scale_rc {scale} {
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  foreach line [split [read $file] \n] {
    if {[regexp {^set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
      set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
  }
  close $file
}

set block [ord::get_db_block]
set chains {}
foreach net [$block getNets] {
  if {[regexp {^spine_hop_wire_(\d+)_\d+$} [$net getName] -> chain]} {
    dict lappend chains $chain $net
  }
}
if {![dict size $chains]} {
  error "hop spacing: no station hop chains in the design"
}

hop_scale_rc $::env(VRU_HOP_RULE_CAP_SCALE)
estimate_parasitics -global_routing
set ranked {}
dict for {chain nets} $chains {
  # the chain's last wire is the one that reaches its loads
  set last [lindex [lsort -dictionary [lmap net $nets {$net getName}]] end]
  set worst ""
  foreach pin [get_pins -of_objects [get_nets $last] -filter "direction == input"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst ne ""} {
    lappend ranked [list $chain $worst]
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing

create_ndr -name station_hop -spacing {M2:M7 *2}
set ruled 0
set report [open $::env(VRU_OUT)/reports/hop_spacing.tsv w]
puts $report "chain\tslack_ps\tnets"
foreach entry [lrange [lsort -real -index 1 $ranked] 0 [expr {$::env(VRU_HOP_RULE_COUNT) - 1}]] {
  lassign $entry chain slack
  foreach net [dict get $chains $chain] {
    assign_ndr -ndr station_hop -net [$net getName]
    incr ruled
  }
  puts $report [format "%s\t%.1f\t%d" $chain $slack [llength [dict get $chains $chain]]]
}
close $report
puts "hop spacing: $ruled nets of [expr {min($::env(VRU_HOP_RULE_COUNT), [llength $ranked])}] of [llength $ranked] chains"
