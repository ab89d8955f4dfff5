set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/pins.tcl
source $flow_dir/../common/scan_swap.tcl
source $flow_dir/../common/port_registers.tcl
source $flow_dir/bitmap.tcl
