# times in ps, loads in fF
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(VRU_MODE)]} {
  set mode $::env(VRU_MODE)
}
if {$mode ni {func shift}} {
  error "vru_slice.sdc: unknown mode $mode"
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
# the tile-buffer and list macros have a typical view only, so they take a wider derate
set macro_cells [get_lib_cells {*/fakeregfile_32x46 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# scan mode
if {$mode eq "func"} {
  # scan_en is held low in functional operation
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en is held high while the chains shift
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
# a timing view of the slice is written without the drivers, which would otherwise count into every arc of it
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# reset
set inputs {rst_n}
set outputs {}

# primitive broadcast
lappend inputs bcast_valid bcast_data[*]
lappend outputs fifo_pop

# slot status
lappend outputs ready slot_freed slot_freed_slot

# survivor words
lappend inputs grant_valid grant_tag[*] sur_ready
lappend outputs sur_valid sur_data[*]

# pass two
lappend inputs p2_req[*]
lappend outputs p2_mask[*] p2_error

# scan
# scan_en is timed only while it is not held by case analysis
lappend inputs scan_in[*]
lappend outputs scan_out[*]
if {$mode eq "shift"} {
  lappend inputs scan_en
}

# port budgets
# every port gets a flat budget first; in func mode the derived budgets below replace it on each port that the
# spine drives or reads
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
if {$mode eq "func"} {
  set budget 400
} else {
  set budget 2000
}
set_input_delay {*}$outside -max $budget [get_ports $inputs]
set_input_delay {*}$outside -min 0 [get_ports $inputs]
set_output_delay {*}$outside -max $budget [get_ports $outputs]
set_output_delay {*}$outside -min 0 [get_ports $outputs]

# derived port budgets
# written by flow/budgets/slice_budgets.py from the routed top of commit 44c3618 (make slice-budgets)
# worst bit over every copy in ps from the mean clock arrival, with margin
if {$mode eq "func"} {
  set_input_delay {*}$outside -max 460 [get_ports {bcast_data[*]}]
  set_input_delay {*}$outside -max 350 [get_ports {bcast_valid}]
  set_output_delay {*}$outside -max 340 [get_ports {fifo_pop}]
  set_output_delay {*}$outside -min -30 [get_ports {fifo_pop}]
  set_input_delay {*}$outside -max 355 [get_ports {grant_tag[*]}]
  set_input_delay {*}$outside -max 355 [get_ports {grant_valid}]
  set_output_delay {*}$outside -max 345 [get_ports {p2_error}]
  set_output_delay {*}$outside -min -50 [get_ports {p2_error}]
  set_output_delay {*}$outside -max 320 [get_ports {p2_mask[*]}]
  set_output_delay {*}$outside -min -40 [get_ports {p2_mask[*]}]
  set_input_delay {*}$outside -max 380 [get_ports {p2_req[*]}]
  set_output_delay {*}$outside -max 335 [get_ports {ready}]
  set_output_delay {*}$outside -min -35 [get_ports {ready}]
  set_input_delay {*}$outside -max 525 [get_ports {rst_n}]
  set_output_delay {*}$outside -max 325 [get_ports {slot_freed}]
  set_output_delay {*}$outside -min -35 [get_ports {slot_freed}]
  set_output_delay {*}$outside -max 325 [get_ports {slot_freed_slot}]
  set_output_delay {*}$outside -min -35 [get_ports {slot_freed_slot}]
  set_output_delay {*}$outside -max 440 [get_ports {sur_data[*]}]
  set_output_delay {*}$outside -min -30 [get_ports {sur_data[*]}]
  set_input_delay {*}$outside -max 355 [get_ports {sur_ready}]
  set_output_delay {*}$outside -max 490 [get_ports {sur_valid}]
  set_output_delay {*}$outside -min -25 [get_ports {sur_valid}]
}
# earliest input times, in both modes
set_input_delay {*}$outside -min 10 [get_ports {bcast_data[*]}]
set_input_delay {*}$outside -min 10 [get_ports {bcast_valid}]
set_input_delay {*}$outside -min 0 [get_ports {grant_tag[*]}]
set_input_delay {*}$outside -min 0 [get_ports {grant_valid}]
set_input_delay {*}$outside -min 5 [get_ports {p2_req[*]}]
set_input_delay {*}$outside -min 45 [get_ports {rst_n}]
set_input_delay {*}$outside -min 5 [get_ports {sur_ready}]
# end of derived port budgets

# slice position
# slice_id is tied to a different constant at each copy in the top and never changes, so it has no register and no
# clock: its paths are only bounded to one period, and have no hold check
set_max_delay -ignore_clock_latency $period -from [get_ports {slice_id[*]}]
set_false_path -hold -from [get_ports {slice_id[*]}]

# scan paths in func
if {$mode eq "func"} {
  # scan_en is held low in func, so no scan flop takes its SI pin and these paths carry data only in shift, where
  # they are timed at 10 ns; hold into SI stays timed, since the flow repairs hold in func alone
  set_false_path -setup -to [get_pins -hierarchical */SI]
}
