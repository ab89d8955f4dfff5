set level $::env(CONTROL_KINDS_LEVEL)
set families {NAND2 NOR2 INV AO21 AO22 OA211 XOR2 BUF HB other}

# register classes of the level
# the file is read as the small part of TOML that it uses, and any other line stops the report
proc read_classes {path level} {
  set file [open $path]
  set text [read $file]
  close $file
  set classes {}
  set statement ""
  set number 0
  foreach line [split $text \n] {
    incr number
    if {$statement eq ""} {
      set line [string trim $line]
      if {$line eq "" || [string index $line 0] eq "#"} continue
      set first $number
    }
    append statement " " [string trim $line]
    regsub -all {'[^']*'|"[^"]*"} $statement {} bare
    if {[regexp -all {\[} $bare] != [regexp -all {\]} $bare]} continue
    set statement [string trim $statement]

    if {[regexp {^\[\[(\w+)\.class\]\]$} $statement -> owner]} {
      lappend classes [dict create level $owner name "" include {} exclude {}]
    } elseif {[regexp {^(\w+)\s*=\s*(.+)$} $statement -> key value] && [llength $classes] > 0} {
      if {[regexp {^"([^"]*)"$} $value -> text]} {
        set value $text
      } elseif {[regexp {^\[(.*)\]$} $value -> items]} {
        set value {}
        foreach {-> single double} [regexp -all -inline {'([^']*)'|"([^"]*)"} $items] {
          lappend value "$single$double"
        }
        regsub -all {'[^']*'|"[^"]*"} $items {} rest
        if {[string trim [string map {, {}} $rest]] ne ""} {
          error "$path:$first: unparsed list: $statement"
        }
      } elseif {![string is integer -strict $value]} {
        error "$path:$first: unparsed value: $statement"
      }
      set class [lindex $classes end]
      dict set class $key $value
      lset classes end $class
    } else {
      error "$path:$first: unparsed line: $statement"
    }
    set statement ""
  }
  if {$statement ne ""} {
    error "$path:$first: unclosed list"
  }
  set own [lmap class $classes {
    if {[dict get $class level] ne $level} continue
    if {[dict get $class name] eq "" || [llength [dict get $class include]] == 0} {
      error "$path: a class of $level lacks a name or include patterns"
    }
    set class
  }]
  if {[llength $own] == 0} {
    error "$path: no class of $level"
  }
  return $own
}

set classes [read_classes $::env(CONTROL_KINDS_CLASSES) $level]
set class_names [lmap class $classes {dict get $class name}]
if {"datapath" ni $class_names} {
  error "$::env(CONTROL_KINDS_CLASSES): $level has no datapath class"
}

proc register_class {name} {
  foreach class $::classes {
    set hit 0
    foreach pattern [dict get $class include] {
      if {[regexp -- $pattern $name]} { set hit 1 }
    }
    foreach pattern [dict get $class exclude] {
      if {[regexp -- $pattern $name]} { set hit 0 }
    }
    if {$hit} { return [dict get $class name] }
  }
  return none
}

# two levels of instance path, generate scopes left out
proc module_of {name} {
  set parts [lrange [split $name .] 0 end-1]
  set parts [lmap part $parts { if {[string match g_* $part]} continue; set part }]
  if {[llength $parts] == 0} { return "(level)" }
  return [join [lrange $parts 0 1] .]
}

proc function_of {base} {
  foreach {group pattern} {INV ^INV BUF ^BUF HB ^HB and-or {^(AO|A2O)} or-and {^(OA|O2A)} nand-and {^N?AND}
      nor-or {^N?OR} xor-adder {^(XOR|XNOR|FA|HA|MAJ)}} {
    if {[regexp $pattern $base]} { return $group }
  }
  return rest
}

proc family {master_name} {
  if {![regexp {^(.+?)x(p[0-9]+|[0-9]+)f?_ASAP7} $master_name -> base]} {
    set base $master_name
  }
  if {[string match HB* $base]} { return [list HB $base] }
  if {$base in {NAND2 NOR2 INV AO21 AO22 OA211 XOR2 BUF}} { return [list $base $base] }
  return [list other $base]
}

# cells of synthesis, by name; every other logic cell was added by the layout flow
set synthesized [dict create]
set netlist [open $::env(CONTROL_KINDS_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+([A-Za-z][A-Za-z0-9_]*_ASAP7_\w+)\s+\\?(\S+)\s+\(} $line -> master_name name]} {
    dict set synthesized [string map {\\ {}} $name] 1
  }
}
close $netlist
if {[dict size $synthesized] == 0} {
  error "no standard cell in $::env(CONTROL_KINDS_NETLIST)"
}

read_db $::env(CONTROL_KINDS_ODB)
set block [ord::get_db_block]

# cells by role
# a buffer or inverter on a clock net belongs to the tree, and ties, taps and fill are no logic
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [string map {\\ {}} [$inst getName]]
  if {[$master isBlock] || [$master getType] eq "BLOCK"} {
    set role($inst) block
  } elseif {[regexp {^(DFF|SDF|DLL|DLH|DHL|DHH|ASYNC|ICG)} $master_name]} {
    set role($inst) register
    set label($inst) "[register_class $name] [module_of $name]"
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP|TIE)} $master_name] || [string match CORE_* [$master getType]]} {
    set role($inst) none
  } else {
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
    }
    if {$clock} {
      set role($inst) none
    } else {
      set role($inst) logic
      lappend logic $inst
    }
  }
}

# loads of each logic cell: logic cells, and the endpoints that its output reaches at once
# a register's data and enable pins are endpoints of its class and module, its scan pins of scan
set register_count [dict create]
foreach inst [$block getInsts] {
  if {$role($inst) eq "register"} {
    dict incr register_count $label($inst)
  }
}
foreach inst $logic {
  set fanout($inst) {}
  set direct($inst) [dict create]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0} { dict incr direct($inst) "none outputs" }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set peer [$load getInst]
      set pin [[$load getMTerm] getName]
      switch $role($peer) {
        logic { lappend fanout($inst) $peer }
        block { dict incr direct($inst) "none blocks" }
        register {
          if {$pin in {SI SE}} {
            dict incr direct($inst) "none scan"
          } elseif {$pin ne "CLK"} {
            dict incr direct($inst) $label($peer)
          }
        }
      }
    }
  }
}

# nearest endpoints, by a search backwards from them
# a cell goes to the class and module with the most paths among the endpoints at its least depth
set frontier {}
foreach inst $logic {
  if {[dict size $direct($inst)] > 0} {
    set depth($inst) 1
    set reach($inst) $direct($inst)
    lappend frontier $inst
  }
}
foreach inst $logic {
  set fanin($inst) {}
}
foreach inst $logic {
  foreach peer [lsort -unique $fanout($inst)] {
    lappend fanin($peer) $inst
  }
}
set current 1
while {[llength $frontier] > 0} {
  set next {}
  foreach inst $frontier {
    foreach driver $fanin($inst) {
      if {[info exists depth($driver)] && $depth($driver) <= $current} continue
      if {![info exists depth($driver)]} {
        set depth($driver) [expr {$current + 1}]
        set reach($driver) [dict create]
        lappend next $driver
      }
      dict for {key count} $reach($inst) {
        dict incr reach($driver) $key $count
      }
    }
  }
  set frontier $next
  incr current
}

# counts by class, module and family
set rows [dict create]
set functions [dict create]
set listed_modules $::env(CONTROL_KINDS_MODULES)
set others [dict create]
set unreached 0
foreach inst $logic {
  if {[info exists reach($inst)]} {
    set best ""
    foreach key [lsort [dict keys $reach($inst)]] {
      if {$best eq "" || [dict get $reach($inst) $key] > [dict get $reach($inst) $best]} { set best $key }
    }
  } else {
    set best "none unreached"
    incr unreached
  }
  lassign [family [[$inst getMaster] getName]] kind base
  set origin [expr {[dict exists $synthesized [string map {\\ {}} [$inst getName]]] ? "synthesis" : "layout"}]
  dict incr rows "$best $kind"
  dict incr rows "$best total"
  lassign $best class
  if {$class in {none datapath}} {
    set group $class
  } else {
    set group control
  }
  dict incr rows "($group) $origin $kind"
  dict incr rows "($group) $origin total"
  dict incr rows "($group) all $kind"
  dict incr rows "($group) all total"
  if {$kind eq "other" && $group eq "control"} { dict incr others $base }
  if {$group eq "control" && $origin eq "synthesis"} {
    set listed [expr {[lsearch -exact $listed_modules [lindex $best 1]] >= 0}]
    foreach subset [expr {$listed ? {control listed} : {control}}] {
      dict incr functions "$subset [function_of $base]"
      dict incr functions "$subset total"
    }
    if {$listed} {
      dict incr rows "(listed) $origin $kind"
      dict incr rows "(listed) $origin total"
    }
  }
}
foreach module $listed_modules {
  if {![dict exists $register_count "link $module"] && ![dict exists $register_count "control $module"]} {
    error "listed module $module has no control register in $level"
  }
}
if {![dict exists $rows "(control) all total"]} {
  error "no logic cell of $level reaches a control register"
}

# table
set out [open $::env(CONTROL_KINDS_OUT) w]
puts $out "$level [file tail $::env(CONTROL_KINDS_ODB)]: logic cells by the registers that their outputs reach first"
set header [format "  %-9s %-30s" class module]
foreach kind [concat $families total] { append header [format " %6s" $kind] }
puts $out "$header [format %6s flops]"
proc row {out first second key flops} {
  set line [format "  %-9s %-30s" $first $second]
  foreach kind [concat $::families total] {
    set count 0
    if {[dict exists $::rows "$key $kind"]} { set count [dict get $::rows "$key $kind"] }
    append line [format " %6d" $count]
  }
  puts $out "$line [format %6s $flops]"
}
set keys [lsort -unique [lmap key [dict keys $rows] { lrange $key 0 1 }]]
foreach class [concat $class_names none] {
  foreach key $keys {
    lassign $key first second
    if {$first ne $class} continue
    set flops ""
    if {[dict exists $register_count $key]} { set flops [dict get $register_count $key] }
    row $out $class $second $key $flops
  }
}
foreach group {control datapath none} {
  foreach origin {all synthesis layout} {
    row $out "($group)" $origin "($group) $origin" ""
  }
}
row $out "(listed)" synthesis "(listed) synthesis" ""
puts $out "  listed modules: [join $listed_modules {, }]"
puts $out ""

set groups {and-or or-and nand-and nor-or xor-adder INV BUF HB rest total}
set line [format "  %-40s" "control logic of synthesis by function"]
foreach group $groups { append line [format " %9s" $group] }
puts $out $line
foreach subset {control listed} {
  set line [format "  %-40s" $subset]
  foreach group $groups {
    set count 0
    if {[dict exists $functions "$subset $group"]} { set count [dict get $functions "$subset $group"] }
    append line [format " %9d" $count]
  }
  puts $out $line
}
set ranked [lsort -integer -decreasing -stride 2 -index 1 $others]
puts $out "  other kinds of control logic: [join [lmap {base count} [lrange $ranked 0 29] {list $base $count}] {, }]"
puts $out "  logic cells [llength $logic], reaching no register, port or block $unreached"
puts $out ""
close $out
puts "control kinds done"
