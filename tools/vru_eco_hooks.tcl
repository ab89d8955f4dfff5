# the layout tool's own repair commands for the ECO on the routed top, one corner a session

# slew and capacitance alone
proc vru_repair_routed_design {rules bottom top} {
  repair_routed_timing -rounds 2 -skip_hold -extract_args "-ext_model_file $rules" \
    -route_args "-bottom_routing_layer $bottom -top_routing_layer $top"
}

# hold alone, keeping a setup margin
proc vru_repair_routed_hold {rules hold_margin setup_margin bottom top} {
  repair_routed_timing -rounds 2 -skip_design -hold_margin $hold_margin -setup_margin $setup_margin \
    -extract_args "-ext_model_file $rules" \
    -route_args "-bottom_routing_layer $bottom -top_routing_layer $top"
}
