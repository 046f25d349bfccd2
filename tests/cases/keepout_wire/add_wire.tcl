# Routed wire drawn into the keep-out

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set layer [[ord::get_db_tech] findLayer Metal2]

# Route a new net on Metal2 across the keep-out, 20 um in from the core corner
set inset [expr {20 * [$block getDbUnitsPerMicron]}]
set x [expr {[$core xMax] - $inset}]
set y [expr {[$core yMax] - $inset}]
set net [odb::dbNet_create $block keepout_wire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y - $inset / 2}]
$encoder end
puts "Routed keepout_wire on Metal2 in the keep-out"
write_db $::env(BAD_ODB)
