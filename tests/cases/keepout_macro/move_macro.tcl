# Store macro moved into the keep-out

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]

# Move u_sram0 so that its north-east corner meets the core's
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_desc_store.u_sram0.* [$inst getName]]} {
    set master [$inst getMaster]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$core xMax] - [$master getWidth]}] [expr {[$core yMax] - [$master getHeight]}]
    $inst setPlacementStatus FIRM
    puts "Moved [$inst getName] into the keep-out"
  }
}
write_db $::env(BAD_ODB)
