# the layout tool's own commands, called by the top's flow scripts

# repair settings, kept in the database from placement on
# the crosstalk cures on nets into and over the slices are turned off, because sign-off times without crosstalk
# and they buffered about 11,000 nets that met every limit
proc vru_repair_settings {} {
  set_signoff_parts -noise_cures 0
}

# layers of the clock trunk's nets
proc vru_hold_layers {nets layers} {
  set_net_routing -layers $layers [get_nets $nets]
}

# repair on extracted wires after detailed routing, which routes and extracts again and undoes a bad round
proc vru_repair_routed {rules setup_margin hold_margin bottom top} {
  repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin -extract_args "-ext_model_file $rules" \
    -route_args "-bottom_routing_layer $bottom -top_routing_layer $top"
}

# router violations left on the routed top, in the router's report format
proc vru_check_routes {report} {
  detailed_route -check_only -output_drc $report
}

# hold repair of the ends that miss the margin, since by default the repair also pads ends that meet it
proc vru_repair_missed_hold {setup_margin hold_margin} {
  repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -hold_missed_only
}

# detailed routing that reports the pins the router found no way into, read from its messages in the session's log,
# as instance and pin pairs; an empty list means the route ran
proc vru_route_or_shut_pins {log bottom top report} {
  set start [file size $log]
  if {![catch {detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $report} message]} {
    return {}
  }
  if {$message ne "DRT-0073"} {
    error $message
  }
  set channel [open $log]
  seek $channel $start
  set text [read $channel]
  close $channel
  set pins {}
  foreach {line inst pin} [regexp -all -inline {No access point for (\S+)/(\S+) } $text] {
    lappend pins [list $inst $pin]
  }
  if {![llength $pins]} {
    error "DRT-0073 without a pin named in $log"
  }
  return $pins
}
