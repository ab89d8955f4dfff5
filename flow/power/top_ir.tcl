set rail $::env(IR_RAIL)
set out $::env(IR_OUT)

# routed top
if {[string match *.odb $::env(IR_TOP)]} {
  read_db $::env(IR_TOP)
} else {
  foreach lef $::env(IR_LEFS) { read_lef $lef }
  read_def $::env(IR_TOP)
}
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $rail]
if {$net eq "NULL"} { error "no net $rail in the top" }

# sheet and via resistances of the sign-off run's static IR script (::so::ohms in its ir/VDD.tcl, ohms per square
# and per cut), which the kit's LEF does not give
set ohms {
  V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
  M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3 Pad 0.401
}
dict for {layer value} $ohms {
  set found [$tech findLayer $layer]
  if {$found ne "NULL"} { $found setResistance $value }
}

foreach other [$block getNets] {
  switch [$other getSigType] {
    POWER { set_pdnsim_net_voltage -net [$other getName] -voltage $::env(IR_VOLTS) }
    GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
  }
}

# top cells
set names {}
foreach inst [$block getInsts] { dict set names [string map {\\ {}} [$inst getName]] [$inst getName] }
set table [open $::env(IR_TOP_POWER)]
set matched 0
set missing 0
set missing_watts 0.0
while {[gets $table line] >= 0} {
  lassign [split $line \t] name watts
  if {[dict exists $names $name]} {
    set_pdnsim_inst_power -inst [dict get $names $name] -power $watts
    incr matched
  } else {
    incr missing
    set missing_watts [expr {$missing_watts + $watts}]
  }
}
close $table
puts "top cells: $matched with power, $missing of the table not in the layout ([format %.3g $missing_watts] W)"

# slice taps
# every piece of a slice's supply strap becomes a small cell of its own, so that the solver draws the piece's
# current there and not from the centres of the slice's pin rectangles
read_lef $::env(IR_TAP_LEF)
set tap [$db findMaster top_ir_tap_$rail]
if {$tap eq "NULL"} { error "no tap cell for $rail" }
set dbu [$block getDbUnitsPerMicron]
set pieces {}
set map [open $::env(IR_SLICE_MAP)]
while {[gets $map line] >= 0} {
  lassign [split $line \t] piece_rail x y watts
  if {$piece_rail eq $rail} { lappend pieces [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $watts] }
}
close $map
if {[llength $pieces] == 0} { error "no pieces of $rail in the slice map" }

set half [expr {[$tap getWidth] / 2}]
set slices 0
set made 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(IR_SLICE)} { continue }
  set_pdnsim_inst_power -inst [$inst getName] -power 0
  puts "tap group $slices: [$inst getName]"
  set box [$inst getBBox]
  set orient [$inst getOrient]
  foreach piece $pieces {
    lassign $piece x y watts
    switch $orient {
      R0   { set px [expr {[$box xMin] + $x}]; set py [expr {[$box yMin] + $y}] }
      MX   { set px [expr {[$box xMin] + $x}]; set py [expr {[$box yMax] - $y}] }
      MY   { set px [expr {[$box xMax] - $x}]; set py [expr {[$box yMin] + $y}] }
      R180 { set px [expr {[$box xMax] - $x}]; set py [expr {[$box yMax] - $y}] }
      default { error "slice [$inst getName] in orientation $orient" }
    }
    set one [odb::dbInst_create $block $tap "top_ir_tap_${slices}_[incr made]"]
    $one setLocation [expr {$px - $half}] [expr {$py - $half}]
    $one setPlacementStatus FIRM
    [$one findITerm $rail] connect $net
    set_pdnsim_inst_power -inst [$one getName] -power $watts
  }
  incr slices
}
if {$slices == 0} { error "no $::env(IR_SLICE) in the top" }
puts "slices: $slices, $made taps"

# bumps
# the net's own pins sit at the die edge and would feed it there, so they become plain wires and the bumps alone
# are sources
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      odb::dbSBox_create $wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}

# every bump must land on an M9 strap of its own rail, or the bump file is not the grid's
set straps {}
foreach swire [$net getSWires] {
  foreach shape [$swire getWires] {
    if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9"} {
      lappend straps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}
set off 0
set count 0
set sources [open $::env(IR_BUMPS)]
while {[gets $sources line] >= 0} {
  lassign [split $line ,] x y
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set hit 0
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set hit 1; break }
  }
  if {!$hit} { incr off }
  incr count
}
close $sources
if {$off > 0} { error "$off of $count bumps of $rail lie off its M9 straps" }
puts "bumps: $count on M9 straps of $rail"

analyze_power_grid -net $rail -vsrc $::env(IR_BUMPS) -voltage_file $out/$rail.voltage.csv
puts "top ir done"
