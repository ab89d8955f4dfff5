# port registers
# the registers that capture an input or drive an output, through buffers and inverters only, are bound to a
# band of depth PORT_BAND along the north edge, so that they sit next to their pins
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set skip $::env(PORT_REGISTER_SKIP)

proc is_register {inst} {
  string match $::env(PORT_REGISTER_CELLS) [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc readers {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {$depth > 0 && [is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[readers [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

proc driver {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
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

set registers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [lsearch -glob $skip $name] >= 0 || [$bterm getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend registers {*}[readers $net 2]
  } else {
    lappend registers {*}[driver $net 2]
  }
}
set registers [lsort -unique $registers]

set die [$block getDieArea]
set core [$block getCoreArea]
set region [odb::dbRegion_create $block port_registers]
odb::dbBox_create $region [$core xMin] [expr {[$core yMax] - round($::env(PORT_BAND) * $unit)}] [$core xMax] [$core yMax]
foreach inst $registers {
  $region addInst $inst
}
puts "port registers: [llength $registers] in a band of $::env(PORT_BAND) um"
