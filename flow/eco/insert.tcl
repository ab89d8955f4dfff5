# slice mask: new register, decode and gates on the routed top, by name, then placement, clock, scan and routes
foreach lib [concat $::env(VRU_LIBS) $::env(VRU_SLICE_LIB)] {
  read_liberty $lib
}
read_db $::env(ECO_BASE)
set ::clock_tree_built 1
read_sdc $::env(VRU_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set reports $::env(ECO_OUT)/reports
file mkdir $reports

# start cells and their places, so that the script can show that none moved
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName]]
}

# the routes of the touched nets are made again at the end of the session
global_route -start_incremental
remove_fillers

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: $inst_name/$pin is not connected"
  }
  return [$iterm getNet]
}

# inverted output of a register of the base; every flop of the top is a scan flop with QN alone
proc register_qn {name} {
  return [pin_net $name QN]
}

set touched {}
set added {}

proc touch {net} {
  if {[lsearch -exact $::touched $net] < 0} {
    lappend ::touched $net
  }
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists"
  }
  $net setSigType SIGNAL
  touch $net
  return $net
}

# a new cell whose output drives a new net named after the cell; inputs are nets
proc gate {name master inputs {output Y}} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no cell $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  if {$inst eq "NULL"} {
    error "eco: instance $name exists"
  }
  lappend ::added $inst
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  set net [new_net ${name}_out]
  [$inst findITerm $output] connect $net
  return $net
}

# moves a load pin of a base cell from its net onto a new one
proc reconnect {inst_name pin net} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  return $old
}

set cell_and2 AND2x2_ASAP7_75t_L
set cell_and3 AND3x1_ASAP7_75t_L
set cell_and4 AND4x1_ASAP7_75t_L
set cell_or2 OR2x2_ASAP7_75t_L
set cell_inv INVx1_ASAP7_75t_L
set cell_nor2 NOR2x1_ASAP7_75t_L
set cell_nand2 NAND2x1_ASAP7_75t_L
set cell_flop SDFHx3_ASAP7_75t_L

# the packet in the link register
set decode u_spine.u_link_decode
proc field {bit} {
  return [register_qn "$::decode.main_data\[$bit\]\$_DFFE_PP_"]
}
set valid_n [register_qn "$decode.main_valid\$_SDFFE_PP0P_"]
set kind0_n [field 0]
set kind1_n [field 1]
foreach bit {4 5 6 7} index {0 1 2 3} {
  set addr${index}_n [field $bit]
}
foreach bit {8 9 10} index {0 1 2} {
  set size${index}_n [field $bit]
}
set offset0_n [field 11]
set offset1_n [field 12]
for {set i 0} {$i < 8} {incr i} {
  set data_n($i) [field [expr {32 + $i}]]
  set open_n($i) [register_qn "$decode.open_valid\[$i\]\$_DFFE_PP_"]
}
set reset_active [register_qn "u_spine.link_rst_n\$_DFF_P_"]

# packet kind and address 6
set kind1 [gate eco_mask_kind1 $cell_inv [list A $kind1_n]]
set is_read [gate eco_mask_is_read $cell_nor2 [list A $kind1_n B $kind0_n]]
set is_write [gate eco_mask_is_write $cell_and2 [list A $kind1 B $kind0_n]]
set addr_mid [gate eco_mask_addr_mid $cell_nor2 [list A $addr2_n B $addr1_n]]
set at_mask [gate eco_mask_address $cell_and3 [list A $addr_mid B $addr3_n C $addr0_n]]
set valid [gate eco_mask_valid $cell_inv [list A $valid_n]]
set here [gate eco_mask_here $cell_and2 [list A $at_mask B $valid]]

# size and offset: one of 1, 2 or 4 bytes at offset 0 writes byte 0
set size0 [gate eco_mask_size0 $cell_inv [list A $size0_n]]
set size1 [gate eco_mask_size1 $cell_inv [list A $size1_n]]
set size2 [gate eco_mask_size2 $cell_inv [list A $size2_n]]
set byte_size [gate eco_mask_byte $cell_and3 [list A $size2_n B $size1_n C $size0]]
set half_size [gate eco_mask_half $cell_and3 [list A $size2_n B $size1 C $size0_n]]
set word_size [gate eco_mask_word $cell_and3 [list A $size2 B $size1_n C $size0_n]]
set offset_zero [gate eco_mask_offset_zero $cell_and2 [list A $offset1_n B $offset0_n]]
set sized [gate eco_mask_sized OR3x1_ASAP7_75t_L [list A $byte_size B $half_size C $word_size]]
set byte0 [gate eco_mask_byte0 $cell_and2 [list A $sized B $offset_zero]]
set size_ok [gate eco_mask_size_ok AO221x1_ASAP7_75t_L \
  [list A1 $half_size A2 $offset0_n B1 $word_size B2 $offset_zero C $byte_size]]

# outputs of the new register, inverted as those of every flop of the top
for {set i 0} {$i < 8} {incr i} {
  set mask_n($i) [new_net "eco_mask_q_n_$i"]
}

# a write is refused when its merged value is zero: byte 0 of the data where the strobe of byte 0 is set, else
# the mask as it stands
set zero_low [gate eco_mask_zero_low $cell_and4 [list A $data_n(0) B $data_n(1) C $data_n(2) D $data_n(3)]]
set zero_high [gate eco_mask_zero_high $cell_and4 [list A $data_n(4) B $data_n(5) C $data_n(6) D $data_n(7)]]
set zero [gate eco_mask_zero $cell_and2 [list A $zero_low B $zero_high]]
set nonzero [gate eco_mask_nonzero $cell_nand2 [list A $zero_low B $zero_high]]
set empty_low [gate eco_mask_empty_low $cell_and4 [list A $mask_n(0) B $mask_n(1) C $mask_n(2) D $mask_n(3)]]
set empty_high [gate eco_mask_empty_high $cell_and4 [list A $mask_n(4) B $mask_n(5) C $mask_n(6) D $mask_n(7)]]
set empty [gate eco_mask_empty $cell_and2 [list A $empty_low B $empty_high]]
set byte0_n [gate eco_mask_byte0_n $cell_inv [list A $byte0]]
set kept [gate eco_mask_kept AOI22x1_ASAP7_75t_L [list A1 $byte0 A2 $zero B1 $byte0_n B2 $empty]]
set load [gate eco_mask_load $cell_and4 [list A $here B $is_write C $byte0 D $nonzero]]
set load_n [gate eco_mask_load_n $cell_inv [list A $load]]

# packets at address 6 that the base counted as errors and the mask takes: a read with no bin open, and a
# write of legal size that is not refused; the counter's reset keeps its priority
set write_ok [gate eco_mask_write_ok $cell_and3 [list A $is_write B $size_ok C $kept]]
set closed_low [gate eco_mask_closed_low $cell_and4 [list A $open_n(0) B $open_n(1) C $open_n(2) D $open_n(3)]]
set closed_high [gate eco_mask_closed_high $cell_and4 [list A $open_n(4) B $open_n(5) C $open_n(6) D $open_n(7)]]
set read_ok [gate eco_mask_read_ok $cell_and3 [list A $is_read B $closed_low C $closed_high]]
set handled [gate eco_mask_handled $cell_or2 [list A $write_ok B $read_ok]]
set reset_n [gate eco_mask_reset_n $cell_inv [list A $reset_active]]
set uncounted [gate eco_mask_uncounted $cell_and3 [list A $here B $handled C $reset_n]]
set uncounted_n [gate eco_mask_uncounted_n $cell_inv [list A $uncounted]]

# the register: set in reset, loaded from byte 0, scan flops like every other; the names keep the base's escaped
# brackets, or the DEF would write them as bus bits that its readers do not match with the netlist
set regs u_spine.u_config_regs
for {set i 0} {$i < 8} {incr i} {
  set flop_name "$regs.slice_mask\\\[$i\\\]\$_DFFE_PP_"
  set next [gate "eco_mask_next_$i" AOI22x1_ASAP7_75t_L \
    [list A1 $load A2 $data_n($i) B1 $load_n B2 $mask_n($i)]]
  set d [gate "eco_mask_d_$i" $cell_or2 [list A $reset_active B $next]]
  set flop [odb::dbInst_create $block [$db findMaster $cell_flop] $flop_name]
  lappend added $flop
  set flops($i) $flop
  [$flop findITerm D] connect $d
  [$flop findITerm QN] connect $mask_n($i)
  set mask($i) [gate "eco_mask_q_$i" INVx2_ASAP7_75t_L [list A $mask_n($i)]]
}

# read back: the base's read data is zero at address 6, so each bit joins the first station's input by an OR
set read_mask [gate eco_mask_read $cell_and2 [list A $is_read B $at_mask]]
for {set i 0} {$i < 8} {incr i} {
  set station "u_spine.g_pair\[0\].u_bcast_station.out_data\[[expr {32 + $i}]\]\$_DFF_P_"
  set old [pin_net $station D]
  set value [gate "eco_mask_read_q_$i" $cell_inv [list A $mask_n($i)]]
  set net [gate "eco_mask_read_data_$i" AO21x1_ASAP7_75t_L [list A1 $read_mask A2 $value B $old]]
  reconnect $station D $net
}

# error counter: holds where the base would have counted a packet that the mask now takes
for {set b 0} {$b < 16} {incr b} {
  set counter "$regs.link_errors\[$b\]\$_DFFE_PP_"
  set old [pin_net $counter D]
  set value [gate "eco_mask_count_q_$b" $cell_inv [list A [register_qn $counter]]]
  set net [gate "eco_mask_count_d_$b" AO22x2_ASAP7_75t_L [list A1 $uncounted A2 $value B1 $uncounted_n B2 $old]]
  reconnect $counter D $net
}

# eligibility: the mask joins each slice's own slot state, the early input of the pick, at the gate that combines
# its two busy bits; the late slice status from the far pairs keeps its path
proc true_nets {net} {
  set result {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match INV* [$master getName]] && [$iterm isInputSignal]} {
      lappend result [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $result
}

proc busy_gate {slice} {
  set low_n [register_qn "u_spine.u_dealer.busy\[[expr {2 * $slice}]\]\$_DFFE_PP_"]
  set high_n [register_qn "u_spine.u_dealer.busy\[[expr {2 * $slice + 1}]\]\$_DFFE_PP_"]
  set found {}
  foreach {low high polarity} [list $low_n $high_n inverted] {
    foreach iterm [$low getITerms] {
      set inst [$iterm getInst]
      foreach other [$inst getITerms] {
        if {[$other getNet] eq $high && $other ne $iterm && [$iterm isInputSignal] && [$other isInputSignal]} {
          lappend found [list $inst [[$iterm getMTerm] getName] [[$other getMTerm] getName] $polarity]
        }
      }
    }
  }
  foreach low [true_nets $low_n] {
    foreach high [true_nets $high_n] {
      foreach iterm [$low getITerms] {
        set inst [$iterm getInst]
        foreach other [$inst getITerms] {
          if {[$other getNet] eq $high && $other ne $iterm && [$iterm isInputSignal] && [$other isInputSignal]} {
            lappend found [list $inst [[$iterm getMTerm] getName] [[$other getMTerm] getName] true]
          }
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "eco: slice $slice: [llength $found] gates join its busy bits, one expected"
  }
  return [lindex $found 0]
}

# an OR pair of inverted bits (not all busy) takes the mask by AND, an AND pair of true bits (all busy) by OR
set pairs {OA211x2_ASAP7_75t_L {A1 A2} AO21x2_ASAP7_75t_L {A1 A2} AO21x1_ASAP7_75t_L {A1 A2}}
set or_pairs {OA211x2_ASAP7_75t_L}
set dealer_paths {}
for {set s 0} {$s < 8} {incr s} {
  lassign [busy_gate $s] inst low_pin high_pin polarity
  set master [[$inst getMaster] getName]
  if {![dict exists $pairs $master] || [lsort [list $low_pin $high_pin]] ne [lsort [dict get $pairs $master]]} {
    error "eco: slice $s: busy bits join at $master/$low_pin,$high_pin"
  }
  set or_pair [expr {[lsearch -exact $or_pairs $master] >= 0}]
  if {$or_pair != ($polarity eq "inverted")} {
    error "eco: slice $s: $polarity busy bits at $master"
  }
  foreach pin [list $low_pin $high_pin] {
    set name [$inst getName]
    set old [[$inst findITerm $pin] getNet]
    if {$or_pair} {
      set net [gate "eco_mask_eligible_${s}_$pin" $cell_and2 [list A $old B $mask($s)]]
    } else {
      set net [gate "eco_mask_eligible_${s}_$pin" $cell_or2 [list A $old B $mask_n($s)]]
    }
    reconnect $name $pin $net
  }
  lappend dealer_paths [$inst getName]
  set dealer_gate($s) $inst
  puts "eco: slice $s: mask joins $master [$inst getName] at $low_pin and $high_pin ($polarity busy bits)"
}
set out [open $reports/dealer_gates.txt w]
puts $out [join $dealer_paths \n]
close $out

# placement: each bit of the register sits at its slice's gate in the dealer, whose leaf of the clock tree it then
# shares, because the path from the mask through the pick to the link register is a single cycle with little slack;
# the other new cells start at the mean of the pins on their nets, which settles over a few rounds, then every new
# cell takes free sites with every start cell fixed
proc pin_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach inst $added {
  set xy([$inst getName]) {}
}
set anchored {}
for {set s 0} {$s < 8} {incr s} {
  set box [$dealer_gate($s) getBBox]
  set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach name [list [$flops($s) getName] eco_mask_q_$s] {
    set xy($name) $point
    lappend anchored $name
  }
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $added {
    if {[lsearch -exact $anchored [$inst getName]] >= 0} continue
    set sx 0.0
    set sy 0.0
    set n 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} continue
        set peer_name [$peer getName]
        if {[info exists xy($peer_name)]} {
          if {$xy($peer_name) eq ""} continue
          lassign $xy($peer_name) px py
        } else {
          lassign [pin_xy $other] px py
        }
        set sx [expr {$sx + $px}]
        set sy [expr {$sy + $py}]
        incr n
      }
    }
    if {$n > 0} {
      set xy([$inst getName]) [list [expr {$sx / $n}] [expr {$sy / $n}]]
    }
  }
}
foreach inst $added {
  set name [$inst getName]
  if {$xy($name) eq ""} {
    error "eco: no place for $name"
  }
  lassign $xy($name) x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst isPlaced]} {
    $inst setPlacementStatus FIRM
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    lassign [dict get $start $name] location status
    if {[$inst getLocation] ne $location} {
      error "eco: start cell $name moved"
    }
    $inst setPlacementStatus $status
  }
}
puts "eco: [llength $added] cells added and placed, no start cell moved"

# clock: the nearest leaf of the tree that no clock gate lies above
proc clock_root_path {net} {
  set path {}
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return $path
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "eco: clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    lappend path "[$driver getName] ($master)"
    if {[string match ICG* $master] || [string match *clock_gate* [$driver getName]]} {
      return [list gated $path]
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      error "eco: clock cell [$driver getName] has no input"
    }
    set net $input
  }
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend leaves [list $net [pin_xy $iterm]]
    }
  }
}
if {![llength $leaves]} {
  error "eco: no leaf of the clock tree"
}
for {set i 0} {$i < 8} {incr i} {
  lassign [pin_xy [$flops($i) findITerm CLK]] fx fy
  set ranked {}
  foreach leaf $leaves {
    lassign $leaf net point
    lassign $point lx ly
    lappend ranked [list [expr {abs($lx - $fx) + abs($ly - $fy)}] $net]
  }
  set chosen ""
  foreach entry [lsort -real -index 0 $ranked] {
    lassign $entry distance net
    set path [clock_root_path $net]
    if {[lindex $path 0] eq "gated"} {
      puts "eco: leaf [$net getName] skipped, a clock gate lies above it: [lindex $path 1]"
      continue
    }
    set chosen $net
    break
  }
  if {$chosen eq ""} {
    error "eco: no ungated leaf for [$flops($i) getName]"
  }
  [$flops($i) findITerm CLK] connect $chosen
  touch $chosen
  puts [format "eco: %s clocked from %s, %.1f um from its driver; path to the root: %s" [$flops($i) getName] \
    [$chosen getName] [expr {$distance / double($unit)}] [join [lreverse $path] " <- "]]
}

# distances between flops, in um
proc flop_xy {inst} {
  return [pin_xy [$inst findITerm CLK]]
}
proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($::unit)}]
}

# scan enable: each new flop takes the branch of the nearest flop of the base, since the eight flops on one
# branch left 18 of its pins at 347 ps of slew at SS, over the 320 ps limit
set base_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $added $inst] < 0} {
    lappend base_flops $inst
  }
}
for {set i 0} {$i < 8} {incr i} {
  set here [pin_xy [$flops($i) findITerm CLK]]
  set nearest ""
  foreach inst $base_flops {
    set d [distance $here [pin_xy [$inst findITerm CLK]]]
    if {$nearest eq "" || $d < [lindex $nearest 0]} {
      set nearest [list $d $inst]
    }
  }
  set enable [[[lindex $nearest 1] findITerm SE] getNet]
  [$flops($i) findITerm SE] connect $enable
  touch $enable
  puts [format "eco: %s takes the scan enable of %s, %.1f um away" [$flops($i) getName] [[lindex $nearest 1] getName] \
    [lindex $nearest 0]]
}

# scan: the new flops go into the spine chain between two flops whose hop passes nearest to them, ordered by x
set order {}
for {set i 0} {$i < 8} {incr i} {
  lappend order [list [lindex [flop_xy $flops($i)] 0] $flops($i)]
}
set order [lmap entry [lsort -integer -index 0 $order] {lindex $entry 1}]
set inner 0.0
for {set i 1} {$i < 8} {incr i} {
  set inner [expr {$inner + [distance [flop_xy [lindex $order [expr {$i - 1}]]] [flop_xy [lindex $order $i]]]}]
}
set best ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDFH* [[$inst getMaster] getName]] || ![string match u_spine.* $name]} continue
  if {[lsearch -exact $added $inst] >= 0} continue
  set si [$inst findITerm SI]
  set net [$si getNet]
  if {$net eq "NULL"} continue
  set source ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [pin_xy $iterm]
    }
  }
  if {$source eq ""} continue
  set target [flop_xy $inst]
  foreach sequence [list $order [lreverse $order]] {
    set first [flop_xy [lindex $sequence 0]]
    set last [flop_xy [lindex $sequence end]]
    set entry [distance $source $first]
    set leave [distance $last $target]
    set cost [expr {$entry + $inner + $leave - [distance $source $target]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $inst $net $sequence $entry $leave]
    }
  }
}
lassign $best cost next chain_net sequence entry leave
if {$entry > $::env(ECO_SCAN_MAX_HOP) || $leave > $::env(ECO_SCAN_MAX_HOP)} {
  error "eco: scan hops of [format %.1f $entry] and [format %.1f $leave] um into and out of the mask register"
}
set previous $chain_net
foreach flop $sequence {
  [$flop findITerm SI] connect $previous
  touch $previous
  set previous [[$flop findITerm QN] getNet]
}
reconnect [$next getName] SI $previous
puts [format "eco: mask register stitched before %s: hops %.1f um in, %.1f um out, %.1f um added" [$next getName] \
  $entry $leave $cost]

# the routes of every touched net are made anew
set out [open $reports/touched_nets.txt w]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $out [$net getName]
}
close $out
global_connect
check_placement
write_db $::env(ECO_OUT)/insert.odb
write_def $::env(ECO_OUT)/insert.def
puts "eco: [llength $touched] nets touched"

global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/insert_drc.rpt
write_db $::env(ECO_OUT)/route.odb
