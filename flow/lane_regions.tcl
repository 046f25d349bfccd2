# Chehalis-GZC lane regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Sort the cells by lane name
set macros {}
set unnamed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    lappend macros $inst
    if {[regexp {^u_lane([0-3])\.} $name -> lane]} {
      lappend banks($lane) $inst
    }
  } elseif {[$master getType] ne "CORE"} {
    continue
  } elseif {[regexp {^u_lane([0-3])\.} $name -> lane]} {
    set owner($inst) $lane
  } elseif {[regexp {^u_[a-z_]+\.} $name]} {
    set owner($inst) shared
  } else {
    lappend unnamed $inst
  }
}
puts "Lane regions: [array size owner] named cells, [llength $unnamed] without a unit name"

# Give unnamed logic to the one lane that it connects to
# Flat synthesis keeps unit names on registers only. A cell joins a lane when
# every named or joined neighbour on its nets of up to 16 pins is of that
# lane, and each pass reaches one cell further from the registers.
set with_logic [expr {[info exists ::env(LANE_REGION_LOGIC)] && $::env(LANE_REGION_LOGIC)}]
set pass 0
while {$with_logic && [llength $unnamed] > 0} {
  incr pass
  set joined {}
  set left {}
  foreach inst $unnamed {
    set lanes {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
        continue
      }
      set terms [$net getITerms]
      if {[llength $terms] > 16} {
        continue
      }
      foreach term $terms {
        set peer [$term getInst]
        if {[info exists owner($peer)] && $owner($peer) ni $lanes} {
          lappend lanes $owner($peer)
        }
      }
    }
    if {[llength $lanes] == 0} {
      lappend left $inst
    } elseif {[llength $lanes] == 1} {
      lappend joined $inst [lindex $lanes 0]
    } else {
      lappend joined $inst shared
    }
  }
  if {[llength $joined] == 0} {
    break
  }
  foreach {inst lane} $joined {
    set owner($inst) $lane
  }
  set unnamed $left
  puts "Lane regions: pass $pass placed [expr {[llength $joined] / 2}] cells, [llength $unnamed] left"
}

# Add up each lane's cell area
foreach lane {0 1 2 3} {
  set members($lane) {}
  set area($lane) 0.0
}
foreach {inst lane} [array get owner] {
  if {$lane ne "shared"} {
    lappend members($lane) $inst
    set master [$inst getMaster]
    set area($lane) [expr {$area($lane) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

proc row_area {block x1 y1 x2 y2} {
  set total 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set width [expr {min([$box xMax], $x2) - max([$box xMin], $x1)}]
    set height [expr {min([$box yMax], $y2) - max([$box yMin], $y1)}]
    if {$width > 0 && $height > 0} {
      set total [expr {$total + double($width) * $height}]
    }
  }
  return $total
}

# Fill of the lane's rows, kept under the placement density
set fill [expr {[info exists ::env(LANE_REGION_FILL)] ? $::env(LANE_REGION_FILL) : 0.55}]
set step [expr {5 * $dbu}]

foreach lane {0 1 2 3} {
  set first [lindex $banks($lane) 0]
  set x1 [$core xMin]
  set x2 [tcl::mathfunc::max {*}[lmap inst $banks($lane) {[$inst getBBox] xMax}]]
  set bottom [tcl::mathfunc::min {*}[lmap inst $banks($lane) {[$inst getBBox] yMin}]]
  set top [tcl::mathfunc::max {*}[lmap inst $banks($lane) {[$inst getBBox] yMax}]]

  # Take the half of the channel on the pin edge
  # Pins face south in R0 and north in MX.
  if {[$first getOrient] eq "R0"} {
    set facing [$core yMin]
    foreach inst $macros {
      set box [$inst getBBox]
      if {[$box yMax] <= $bottom && [$box xMin] < $x2 && [$box xMax] > $x1} {
        set facing [expr {max($facing, [$box yMax])}]
      }
    }
    set y1 [expr {($bottom + $facing) / 2}]
    set y2 $bottom
  } else {
    set facing [$core yMax]
    foreach inst $macros {
      set box [$inst getBBox]
      if {[$box yMin] >= $top && [$box xMin] < $x2 && [$box xMax] > $x1} {
        set facing [expr {min($facing, [$box yMin])}]
      }
    }
    set y1 $top
    set y2 [expr {($top + $facing) / 2}]
  }

  # Widen eastward until the rows hold the lane's cells at the fill
  set need [expr {$area($lane) * $dbu * $dbu / $fill}]
  while {[row_area $block $x1 $y1 $x2 $y2] < $need && $x2 + $step <= [$core xMax]} {
    incr x2 $step
  }
  set rows [row_area $block $x1 $y1 $x2 $y2]
  if {$rows < $need} {
    utl::warn FLW 940 "Lane $lane region is [format %.0f [expr {100.0 * $area($lane) * $dbu * $dbu / $rows}]]% full at the core edge."
  }

  # Create the region and its group
  # Global and detailed placement both fence a grouped region both ways,
  # whatever its type, so flow/lane_regions_clear.tcl drops it after global
  # placement.
  set region [odb::dbRegion_create $block lane$lane]
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region lane$lane]
  foreach inst $members($lane) {
    $group addInst $inst
  }
  puts [format "Lane %d region: (%.1f %.1f) to (%.1f %.1f) um, %d cells, %.0f um2 on %.0f um2 of rows (%.1f%%)" \
    $lane [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}] \
    [llength $members($lane)] $area($lane) [expr {$rows / $dbu / $dbu}] [expr {100.0 * $area($lane) * $dbu * $dbu / $rows}]]
}
