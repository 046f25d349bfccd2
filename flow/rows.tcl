# Chehalis-GZC rows and keep-out

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Cut rows around the macros
# Every macro's pin edge faces a channel and its other long edge the core
# edge or another macro, so one vertical halo of the pin-edge width is exact.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_PIN_HALO)

proc cut_rows_in {block x1 y1 x2 y2} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y2 || [$box yMax] <= $y1 || [$box xMin] >= $x2 || [$box xMax] <= $x1} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set left [$box xMin]
    set right [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set left_sites [expr {($x1 - $left) / $step}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $left $y $orient HORIZONTAL $left_sites $step
    }
    set start [expr {$left + int(ceil(double($x2 - $left) / $step)) * $step}]
    set right_sites [expr {($right - $start) / $step}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $start $y $orient HORIZONTAL $right_sites $step
    }
  }
}

# Clear the west channel beside the bank column
# The channel carries the lane pins' wires north and south, so the strip
# between the core edge and the macros' halo holds no cells.
set pin_halo [expr {round($::env(MACRO_PIN_HALO) * $dbu)}]
set west_edge [$core xMin]
set west_strip [expr {$west_edge + round($::env(WEST_CHANNEL) * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match u_lane* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] <= $west_strip} {
    cut_rows_in $block $west_edge [expr {[$box yMin] - $pin_halo}] [$box xMin] [expr {[$box yMax] + $pin_halo}]
  }
}

# Cut the keep-out at the north-east corner
set size [expr {round($::env(KEEPOUT_SIZE) * $dbu)}]
set keep_x1 [expr {[$core xMax] - $size}]
set keep_y1 [expr {[$core yMax] - $size}]
set keep_x2 [$core xMax]
set keep_y2 [$core yMax]
cut_rows_in $block $keep_x1 $keep_y1 $keep_x2 $keep_y2

# Block placement and Metal1 to Metal5 in the keep-out
set blockage [odb::dbBlockage_create $block $keep_x1 $keep_y1 $keep_x2 $keep_y2]
puts "Keep-out ([expr {$keep_x1 / double($dbu)}] [expr {$keep_y1 / double($dbu)}]) to ([expr {$keep_x2 / double($dbu)}] [expr {$keep_y2 / double($dbu)}])"
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $name]
  odb::dbObstruction_create $block $layer $keep_x1 $keep_y1 $keep_x2 $keep_y2
}
