foreach lib $::env(VRU_VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VRU_VIEW_ODB)
set ::clock_tree_built 1
read_sdc $::env(VRU_SDC)
read_spef $::env(VRU_VIEW_SPEF)
write_timing_model -library_name vru_$::env(VRU_VIEW_CORNER) -cell_name vru $::env(VRU_VIEW_LIB)
if {[info exists ::env(VRU_VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VRU_VIEW_LEF)
}

# clock arrival at the port registers of each edge and at the latest register, midway between early and late
if {[info exists ::env(VRU_VIEW_CLOCKS)]} {
  set block [ord::get_db_block]
  set sides {}
  foreach side {west east} {
    foreach inst [[$block findGroup port_registers_$side] getInsts] {
      dict set sides [string map {\\ ""} [$inst getName]] $side
    }
  }
  set arrivals {}
  set latest 0
  foreach pin [all_registers -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    set time [expr {([get_property $pin arrival_min_rise] + $late) / 2}]
    set latest [expr {max($latest, $late)}]
    set name [string map {\\ ""} [get_full_name [get_property $pin instance]]]
    if {[dict exists $sides $name]} {
      dict lappend arrivals [dict get $sides $name] $time
    }
  }
  set table [open $::env(VRU_VIEW_CLOCKS) w]
  puts $table "corner $::env(VRU_VIEW_CORNER)"
  puts $table "budget_reference [format %.1f [mean_clock_arrival clk]]"
  foreach side {west east} {
    if {![dict exists $arrivals $side]} {
      error "views: no clock arrival at the $side port registers"
    }
    set values [dict get $arrivals $side]
    puts $table [format "port_registers_%s %.1f %.1f %.1f %d" $side \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] \
      [tcl::mathfunc::max {*}$values] [llength $values]]
  }
  puts $table [format "latest_top_register %.1f" $latest]
  close $table
}
