# top level: spine flat, every vru_slice kept as a black box
# words: netlist, report folder, top, SDC, then the RTL files
lassign $argv netlist reports top sdc
set rtl [lrange $argv 4 end]
file mkdir $reports

set_thread_count $::env(NUM_CORES)

# libraries: the first gives the units, the slice view comes last
foreach lib $::env(VRU_SYNTH_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(VRU_SLICE_LIB)] && [file exists $::env(VRU_SLICE_LIB)]} {
  read_liberty $::env(VRU_SLICE_LIB)
}
read_lef -tech $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[info exists ::env(VRU_SLICE_LEF)] && [file exists $::env(VRU_SLICE_LEF)]} {
  read_lef $::env(VRU_SLICE_LEF)
}

# plain flops only, so that the scan swap maps each one to an SDFH of the same size
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# registers keep their names and are not merged, so the register check can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top -blackbox vru_slice {*}$rtl
link_design $top

# clock gates are instantiated by hand and stay, even where one is always enabled
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $sdc

synthesize
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_design_area > $reports/area.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt
write_netlist $netlist
