# Chehalis-GZC layout outline

read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(IMAGE_BOXES) w]

# Write the die, the core and the keep-out
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]"
set core [$block getCoreArea]
puts $out "core [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "keepout [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
}

# Write every instance but fill with its unit
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    set unit macro
  } elseif {[regexp {^(u_lane[0-3])\.} $name -> lane]} {
    set unit $lane
  } elseif {[regexp {^(u_[a-z_]+)\.} $name -> top]} {
    set unit $top
  } else {
    set unit other
  }
  puts $out "$unit [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
}

# Write the signal pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    puts $out "pin [expr {[$box xMin] / $dbu - 2}] [expr {[$box yMin] / $dbu - 2}] [expr {[$box xMax] / $dbu + 2}] [expr {[$box yMax] / $dbu + 2}]"
  }
}
close $out
