# repeaters by geometry
# a few classes of net reach loads spread over tens of microns from a single driver: the decode of the bitmap's index
# registers, which reaches every window of both slots, and the enables, addresses and write data that the memories of
# a slot or of both slots share along the tile row. Such a net gets a buffer for each cluster of its loads, at the
# cluster's centre, so that no wire of it runs further than REPEATER_SPAN. The crosstalk bound doubles the coupling of
# the long wires that repair left, and their hold rested on wire delay that vanishes with no coupling.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set span [expr {$::env(REPEATER_SPAN) * $unit}]
set buffer_cell $::env(REPEATER_CELL)

proc is_register {inst} {
  regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend loads [list $iterm $x $y]
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# loads halved along the longer side of their box until each part fits in the span
proc clusters {loads span} {
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] < 2 || ($width <= $span && $height <= $span)} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $span] [clusters [lrange $sorted $half end] $span]
}

# nets of the bitmap's index fan-out, through the decode to the next registers
set nets {}
set front {}
foreach inst [$block getInsts] {
  foreach pattern $::env(REPEATER_ROOTS) {
    if {[string match $pattern [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend front [$iterm getNet]
        }
      }
      break
    }
  }
}
if {[llength $front] == 0} {
  error "repeaters: no register matches REPEATER_ROOTS"
}
set seen {}
for {set depth 0} {$depth <= $::env(REPEATER_DEPTH) && [llength $front] > 0} {incr depth} {
  set next {}
  foreach net $front {
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set loads [net_loads $net]
    if {[llength $loads] >= $::env(REPEATER_FANOUT)} {
      lappend nets $net
    }
    foreach load $loads {
      set inst [[lindex $load 0] getInst]
      if {[is_register $inst]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
  }
  set front $next
}
set index_nets [llength $nets]

# nets into the memories' data, address and enable pins and into the enables of their clock gates
set memory_gates {}
foreach inst [$block getInsts] {
  if {![string match $::env(MEMORY_GATE_CELLS) [[$inst getMaster] getName]]} {
    continue
  }
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] getType] eq "BLOCK"} {
      dict set memory_gates [$inst getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [dict exists $seen [$net getName]]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || [string match TIE* [[$driver getMaster] getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {([[$inst getMaster] getType] eq "BLOCK" && [$iterm isInputSignal] && ![string match *clk* $pin])
        || ($pin eq "ENA" && [dict exists $memory_gates [$inst getName]])} {
      lappend nets $net
      dict set seen [$net getName] 1
      break
    }
  }
}

# a buffer for each cluster
# the enables of the memory clock gates are clustered apart from the memory pins on the same net, so that the hold
# cells that the memories' inputs need do not delay the gates' enables
set buffers 0
set split 0
foreach net $nets {
  set gates {}
  set others {}
  foreach load [net_loads $net] {
    set iterm [lindex $load 0]
    if {[[$iterm getMTerm] getName] eq "ENA" && [dict exists $memory_gates [[$iterm getInst] getName]]} {
      lappend gates $load
    } else {
      lappend others $load
    }
  }
  set parts {}
  foreach loads [list $gates $others] {
    if {[llength $loads] > 0} {
      lappend parts {*}[clusters $loads $span]
    }
  }
  if {[llength $parts] < 2} {
    continue
  }
  incr split
  foreach part $parts {
    set pins [lmap load $part { sta::db_to_sta_pin [lindex $load 0] }]
    set x [expr {double([tcl::mathop::+ {*}[lmap load $part { lindex $load 1 }]]) / [llength $part] / $unit}]
    set y [expr {double([tcl::mathop::+ {*}[lmap load $part { lindex $load 2 }]]) / [llength $part] / $unit}]
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $x $y] -buffer_name repeater \
      -net_name repeater
    incr buffers
  }
}
puts "repeaters: $buffers buffers on $split nets ($index_nets of the decode fan-out looked at, [expr {[llength $nets] - $index_nets}] into the memories)"
