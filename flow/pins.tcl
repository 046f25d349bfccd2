# Chehalis-GZC pin sides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

# Find the two lane channels between the bank macros
set bank_tops {}
set bank_bottoms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_lane*u_sram_lo* [$inst getName]]} {
    set box [$inst getBBox]
    lappend bank_bottoms [$box yMin]
    lappend bank_tops [$box yMax]
  }
}
set bank_tops [lsort -integer $bank_tops]
set bank_bottoms [lsort -integer $bank_bottoms]
set south_channel [list [microns [lindex $bank_tops 0]] [microns [lindex $bank_bottoms 1]]]
set north_channel [list [microns [lindex $bank_tops 2]] [microns [lindex $bank_bottoms 3]]]
puts "Lane channels: north [join $north_channel -] um, south [join $south_channel -] um"

# Keep pins clear of the keep-out corner
set keepout [expr {$::env(KEEPOUT_SIZE) + [microns [expr {[$die xMax] - [$core xMax]}]]}]
set east_top [expr {[microns [$die yMax]] - $keepout}]
set south_right [expr {[microns [$die xMax]] - $keepout}]

# Lanes 0 and 1 use the north channel, lanes 2 and 3 the south one
set_io_pin_constraint -pin_names [port_names {evt0_* dsc0_* evt1_* dsc1_*}] \
  -region left:[join $north_channel -]
set_io_pin_constraint -pin_names [port_names {evt2_* dsc2_* evt3_* dsc3_*}] \
  -region left:[join $south_channel -]

# Result stream on the east edge
set_io_pin_constraint -pin_names [port_names {res_*}] -region right:0-$east_top

# Ring and scan on the south edge
set_io_pin_constraint -pin_names [port_names {ring_* scan_*}] -region bottom:0-$south_right

# Clock and reset in the middle of the south edge
# The south edge has room to spare, and a root at the middle of the core
# reaches both channels and the middle band alike.
set third [expr {[microns [$die xMax]] / 3.0}]
set_io_pin_constraint -pin_names [port_names {clk rst_n}] -region bottom:$third-[expr {2 * $third}]
