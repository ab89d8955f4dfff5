foreach lib $::env(VRU_VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VRU_VIEW_ODB)
set ::clock_tree_built 1
read_sdc $::env(VRU_SDC)
read_spef $::env(VRU_VIEW_SPEF)
write_timing_model -library_name vru_$::env(VRU_VIEW_CORNER) -cell_name vru $::env(VRU_VIEW_LIB)
# the abstract: signal pins on the west and east edges, the supply straps on M8 and M9 as the supply pins, which the
# chip feeds from its bumps over M9, and obstructions over the whole block on M1 to M7
# the flow leaves each supply net with pin slivers where its straps and rails meet the die's edge; the abstract takes
# the straps instead, and the database is not written back
if {[info exists ::env(VRU_VIEW_LEF)]} {
  set block [ord::get_db_block]
  set pin_layers {M8 M9}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} {
      error "views: $name has [llength $bterms] block terminals, not 1"
    }
    set bterm [lindex $bterms 0]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    set count 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [$box getTechLayer]
        if {[lsearch -exact $pin_layers [$layer getName]] < 0} continue
        odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr count
      }
    }
    if {$count == 0} {
      error "views: no $name strap on $pin_layers"
    }
    $bpin setPlacementStatus FIRM
    puts "views: $name pin of $count straps on $pin_layers"
  }
  set raw $::env(VRU_VIEW_LEF).raw
  write_abstract_lef -bloat_occupied_layers $raw
  # obstructions stop at M7: above it the block has only its supply straps, which are its pins
  set in [open $raw]
  set out [open $::env(VRU_VIEW_LEF) w]
  set in_obs 0
  set skip 0
  set dropped 0
  foreach line [split [string trimright [read $in] \n] \n] {
    set word [lindex $line 0]
    if {$word eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && $word eq "END"} {
      set in_obs 0
      set skip 0
    } elseif {$in_obs && $word eq "LAYER"} {
      set skip [expr {[lsearch -exact $pin_layers [lindex $line 1]] >= 0}]
      if {$skip} { incr dropped }
    }
    if {!$skip} {
      puts $out $line
    }
  }
  close $in
  close $out
  file delete $raw
  if {$dropped != [llength $pin_layers]} {
    error "views: $dropped obstruction layers among $pin_layers, not [llength $pin_layers]"
  }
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
