# bitmap registers
# the registers that write and read every window of the bitmap are held in a small region at its centre, so that the
# decode of the sets and the read multiplexer reach the windows of both slots from the middle
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
lassign $::env(BITMAP_REGISTER_BOX) west south east north

set region [odb::dbRegion_create $block bitmap_registers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($west * $unit)}] [expr {round($south * $unit)}] \
  [expr {round($east * $unit)}] [expr {round($north * $unit)}]
set group [odb::dbGroup_create $region bitmap_registers]
set count 0
foreach inst [$block getInsts] {
  foreach pattern $::env(BITMAP_REGISTERS) {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr count
      break
    }
  }
}
if {$count == 0} {
  error "bitmap: no register matches BITMAP_REGISTERS"
}
puts "bitmap: $count registers in $west $south $east $north"
