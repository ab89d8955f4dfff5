# slew and load after the hold repair
# the hold repair on the global routes can leave a hold cell of the weakest drive on a long wire (one into a list
# memory's pin broke the slew and load limits in sign-off), so the design repair runs once more behind it
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental

# drivers of the spaced nets
# the spaced nets are the long wires of late paths, and the repair leaves x1 cells on many of them, since at plain
# timing they have slack; under the bound those stages took 80 to 120 ps each, so each such driver takes its x2 twin
set block [ord::get_db_block]
set db [ord::get_db]
set sized 0
global_route -start_incremental
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "late_spacing"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[regsub {x1_ASAP7} $name {x2_ASAP7} twin] && [set master [$db findMaster $twin]] ne "NULL" && ![$inst isDoNotTouch]} {
      $inst swapMaster $master
      incr sized
    }
  }
}
puts "post_grt: $sized drivers of spaced nets sized from x1 to x2"
detailed_placement
global_route -end_incremental
