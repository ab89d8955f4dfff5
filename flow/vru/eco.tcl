# slew repair in a session of the slow corner alone, then hold repair with both corners, so that it keeps setup
source $::env(VRU_LAYOUT_HOOKS)
source $::env(VRU_ECO_HOOKS)
set step $::env(VRU_ECO_STEP)
if {$step eq "design"} {
  foreach lib [concat $::env(VRU_LIBS) $::env(VRU_SLICE_LIB)] {
    read_liberty $lib
  }
} else {
  source [file dirname [info script]]/read_corners.tcl
}
read_db $::env(VRU_ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(VRU_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(VRU_DONT_USE)
set reports $::env(VRU_OUT)/reports
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# repair
remove_fillers
if {$step eq "design"} {
  # scan_en is held by case analysis in both modes, so the router's timer left its tree without slews, where
  # sign-off found 6 pins 0.1 ps over the library's limit; the tree is timed free here, against a lower limit
  unset_case_analysis [get_ports scan_en]
  set_max_transition $::env(VRU_ECO_MAX_SLEW) [current_design]
  vru_repair_routed_design $rules M2 M7
} else {
  # sign-off, with its own extraction and budget reference, once found 18 inputs 2.4 ps short of hold at FF that
  # this timer passed, so the inputs into port registers are repaired here as if they could change
  # VRU_ECO_INPUT_HOLD earlier; the ports without a
  # register are left out, since scan_in[k], taken so, had its input buffer sized down to a hold cell, and flat
  # timing found its path into slice 0 7.2 ps short of setup at SS
  set registered {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    set unregistered 0
    foreach pattern $::env(VRU_UNREGISTERED_PORTS) {
      if {[string match $pattern $name]} {
        set unregistered 1
      }
    }
    if {!$unregistered} {
      lappend registered $port
    }
  }
  if {![llength $registered]} {
    error "eco: no input with a port register"
  }
  set outside [at_mean_arrival clk]
  set_input_delay {*}$outside -min -$::env(VRU_ECO_INPUT_HOLD) $registered
  puts "eco: [llength $registered] inputs into port registers repaired for hold $::env(VRU_ECO_INPUT_HOLD) ps early"
  vru_repair_routed_hold $rules $::env(VRU_ECO_HOLD_MARGIN) $::env(VRU_SETUP_MARGIN) M2 M7
}

# fillers
filler_placement $::env(VRU_FILL_CELLS)
global_connect
check_placement
vru_check_routes $reports/eco_${step}_drc.rpt
write_db $::env(VRU_ECO_OUT)

# the final database, netlist, DEF and parasitics follow the last step
extract_parasitics -ext_model_file $rules
if {[info exists ::env(VRU_ECO_FINAL)]} {
  write_def $::env(VRU_OUT)/final.def
  write_verilog $::env(VRU_OUT)/final.v
  write_spef $::env(VRU_OUT)/final.spef
}
report_check_types -max_slew -max_capacitance -violators > $reports/eco_${step}_electrical.txt
