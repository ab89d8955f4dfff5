# port registers
# the register that captures an input, or drives an output through repeaters, is held to the end column of its
# pin's edge, within the span of the pins
set block [ord::get_db_block]

proc is_register {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# a capture register may have a few gates ahead of it (an enable, a clear or a skid select) beside repeaters
proc readers {net depth gates} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
      continue
    }
    if {$depth == 0 || [[$inst getMaster] isBlock]} continue
    set through [expr {[is_repeater $inst] ? $gates : $gates - 1}]
    if {$through < 0} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[readers [$output getNet] [expr {$depth - 1}] $through]
      }
    }
  }
  return $found
}

proc driver {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      return $inst
    }
    if {$depth > 0 && [is_repeater $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [driver [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return ""
}

# one region an end
set low [ord::microns_to_dbu $low]
set high [ord::microns_to_dbu $high]
set column [ord::microns_to_dbu $end_width]
set die [$block getDieArea]
set ends {}
foreach {side x0 x1} [list west [$die xMin] [expr {[$die xMin] + $column}] east [expr {[$die xMax] - $column}] [$die xMax]] {
  set region [odb::dbRegion_create $block port_registers_$side]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $low $x1 $high
  dict set ends $side [odb::dbGroup_create $region port_registers_$side]
}

set count 0
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} 
      || [lsearch -glob $::env(VRU_UNREGISTERED_PORTS) [$bterm getName]] >= 0} continue
  set side [expr {[lindex [$bterm getFirstPinLocation] 1] < $middle ? "west" : "east"}]
  if {[$bterm getIoType] eq "INPUT"} {
    set registers [readers $net [expr {$::env(VRU_PORT_GATES) + 2}] $::env(VRU_PORT_GATES)]
  } else {
    set registers [driver $net 2]
  }
  foreach inst [lsort -unique $registers] {
    if {[$inst getGroup] eq "NULL"} {
      [dict get $ends $side] addInst $inst
      incr count
    }
  }
}
if {$count == 0} {
  error "port registers: none found"
}
puts "port registers: $count in the end columns"
