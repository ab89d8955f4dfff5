# times in ps, loads in fF
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(VRU_MODE)]} {
  set mode $::env(VRU_MODE)
}
if {$mode ni {func shift}} {
  error "vru.sdc: unknown mode $mode"
}

# clock
if {$mode eq "func"} {
  set period 714
} else {
  set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan mode
if {$mode eq "func"} {
  # scan_en is held low in functional operation
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en is held high while the chains shift
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
# the hand-off timing views are written without the drivers, which would otherwise count into every arc of them
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
proc port_budget {budget inputs outputs} {
  upvar outside outside
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget [get_ports $inputs]
    set_input_delay {*}$outside -min 0 [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget [get_ports $outputs]
    set_output_delay {*}$outside -min 0 [get_ports $outputs]
  }
}

if {$mode eq "func"} {
  # primitive link from the binner and reset
  port_budget 250 {rst_n pri_valid pri_data[*]} {pri_ready}

  # survivor stream to shader dispatch
  port_budget 320 {sur_ready} {sur_valid sur_data[*]}

  # pass-two link with the shader rasterizer
  port_budget 355 {p2_req[*]} {p2_mask[*]}

  # scan
  port_budget 250 {scan_in[*]} {scan_out[*]}
} else {
  # every port has the same share of the shift period
  port_budget 2000 {rst_n pri_valid pri_data[*] sur_ready p2_req[*] scan_in[*]} \
    {pri_ready sur_valid sur_data[*] p2_mask[*] scan_out[*]}
}

# scan paths in func
if {$mode eq "func"} {
  # scan_en is held low in func, so no scan flop takes its SI pin, in the spine or, in flat timing, in the slices;
  # these paths carry data only in shift, where they are timed at 10 ns, and hold stays timed
  set_false_path -setup -to [get_pins -hierarchical */SI]
  # the lockup latches behind the slices feed only the next slice's scan_in and the spine's first SI, so the paths
  # into and out of them also carry data only in shift
  set_false_path -setup -to [get_pins *u_scan_lockup.u_latch/D]
  set_false_path -setup -through [get_pins *u_scan_lockup.u_latch/Q]
}
