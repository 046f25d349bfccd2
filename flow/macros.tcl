# Chehalis-GZC macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set halo $::env(MACRO_HALO)
set channel $::env(WEST_CHANNEL)

# Find the macros by master and hierarchy
set banks {}
set stores {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_lane([0-3])\.u_bank\.u_sram_(lo|hi)\.} $name -> lane half]} {
    dict set banks $lane $half $inst
  } elseif {[regexp {^u_desc_store\.u_sram([01])\.} $name -> index]} {
    dict set stores $index $inst
  } else {
    utl::error FLW 901 "Macro $name ([$master getName]) has no place in the floorplan."
  }
}
if {[dict size $banks] != 4 || [dict size $stores] != 2} {
  utl::error FLW 902 "Found [dict size $banks] bank pairs and [dict size $stores] store macros, expected 4 and 2."
}

set sample [dict get $stores 0]
set width [expr {[[$sample getMaster] getWidth] / double($dbu)}]
set height [expr {[[$sample getMaster] getHeight] / double($dbu)}]

# Snap to the site grid so that macro edges meet whole rows
set row [lindex [$block getRows] 0]
set site [$row getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set site_height [expr {[$site getHeight] / double($dbu)}]
proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# Columns of the bank pairs and the store
# Macros of one band stand one halo apart, so their halos overlap.
set x_lo [snap [expr {$core_left + $channel}] $core_left $site_width]
set x_hi [snap [expr {$x_lo + $width + $halo}] $core_left $site_width]
set x_store [snap [expr {$x_hi + $width + $halo}] $core_left $site_width]

# Rows of the four banks
# The pins lie on the south edge in R0. Bank 0 and bank 2 face south, and
# bank 1 and bank 3 are mirrored (MX) to face north.
set middle [expr {($core_bottom + $core_top) / 2.0}]
set y_bank(0) [snap [expr {$core_top - $halo - $height}] $core_bottom $site_height]
set y_bank(1) [snap [expr {$middle + $halo / 2.0}] $core_bottom $site_height]
set y_bank(2) [snap [expr {$middle - $halo / 2.0 - $height}] $core_bottom $site_height]
set y_bank(3) [snap [expr {$core_bottom + $halo}] $core_bottom $site_height]
set orient_bank(0) R0
set orient_bank(1) MX
set orient_bank(2) R0
set orient_bank(3) MX

# Place the bank pairs
foreach lane {0 1 2 3} {
  foreach half {lo hi} x [list $x_lo $x_hi] {
    set inst [dict get $banks $lane $half]
    place_macro -macro_name [$inst getName] -location [list $x $y_bank($lane)] \
      -orientation $orient_bank($lane) -exact
    $inst setPlacementStatus FIRM
    puts "Placed [$inst getName] at ($x, $y_bank($lane)) $orient_bank($lane)"
  }
}

# Place the descriptor store beside banks 0 and 3
foreach index {0 1} lane {0 3} {
  set inst [dict get $stores $index]
  place_macro -macro_name [$inst getName] -location [list $x_store $y_bank($lane)] \
    -orientation $orient_bank($lane) -exact
  $inst setPlacementStatus FIRM
  puts "Placed [$inst getName] at ($x_store, $y_bank($lane)) $orient_bank($lane)"
}
