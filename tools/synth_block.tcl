set top $::env(SYNTH_TOP)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports
set_thread_count $::env(SYNTH_THREADS)

# libraries
# the first library sets the time unit, so the standard cells (ps) come before the macros (ns)
foreach lib [concat $::env(SYNTH_LIBS) $::env(SYNTH_MACRO_LIBS)] {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# registers
# keep every register of the source, and in the polarity of the source, so that the rtl check and scan
# insertion find them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the primitive FIFO and the bitmaps are flops by design
set_memory_limit $::env(SYNTH_MEMORY_BITS)

# design
read_rtl -top $top {*}$::env(SYNTH_RTL)
link_design $top

# the clock gates are instantiated by hand, so they stay even where one is always enabled
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
synthesize

write_netlist $::env(SYNTH_NETLIST)
report_cell_usage > $reports/cell_usage.rpt
report_design_area > $reports/area.rpt
report_checks -path_count 20 > $reports/checks.rpt
report_wns > $reports/wns.rpt
report_tns > $reports/tns.rpt
