# Chehalis-GZC placed paths by unit

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_lane[0-3]\.u_[a-z_]+)\.} $name -> unit]} {
    return $unit
  } elseif {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    return $unit
  } elseif {[string first / $name] < 0} {
    return port
  }
  return other
}

# Report slack over both corners
report_worst_slack -max -digits 3
report_tns -max -digits 3

# Count endpoints at the slow corner under zero, the setup margin and 1 ns
set margin $::env(SETUP_SLACK_MARGIN)
set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max 1.0 -sort_by_slack]
set total 0.0
set classes [dict create]
foreach limit [list 0 $margin 1.0] {
  set under($limit) 0
}
foreach end $ends {
  set slack [expr {[$end slack] * 1e9}]
  foreach limit [list 0 $margin 1.0] {
    if {$slack < $limit} {
      incr under($limit)
    }
  }
  if {$slack < 0} {
    set total [expr {$total + $slack}]
  }
  set path [$end path]
  dict incr classes "[unit_of [[$path start_path] pin]] to [unit_of [$path pin]]"
}
puts [format "slow corner: worst slack %.3f ns, total negative slack %.3f ns" \
  [expr {[llength $ends] ? [[lindex $ends 0] slack] * 1e9 : 1.0}] $total]
foreach limit [list 0 $margin 1.0] {
  puts "endpoints under $limit ns: $under($limit)"
}
puts "endpoints under 1 ns by start and end unit:"
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
  puts [format "  %5d  %s" $count $class]
}

# List the worst ten paths by start and end unit
puts "worst paths:"
foreach end [lrange $ends 0 9] {
  set path [$end path]
  set start [[$path start_path] pin]
  puts [format "  %7.3f  %-20s %-20s %s -> %s" [expr {[$end slack] * 1e9}] \
    [unit_of $start] [unit_of [$path pin]] [get_full_name $start] [get_full_name [$path pin]]]
}

# Measure how far each lane's named cells sit from its SRAM pair
# Distance is Manhattan, to the middle of the pair's pin edge, which faces
# south in R0 and north in MX.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[regexp {^u_lane([0-3])\.} [$inst getName] -> lane]} {
    if {[[$inst getMaster] isBlock]} {
      lappend banks($lane) $inst
    } else {
      lappend cells($lane) $inst
    }
  }
}
puts "lane spread (um from the SRAM pair's pin edge):"
foreach lane {0 1 2 3} {
  set boxes [lmap inst $banks($lane) {$inst getBBox}]
  set middle [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] + [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]) / 2.0}]
  if {[[lindex $banks($lane) 0] getOrient] eq "R0"} {
    set edge [[lindex $boxes 0] yMin]
  } else {
    set edge [[lindex $boxes 0] yMax]
  }
  set distances {}
  foreach inst $cells($lane) {
    set box [$inst getBBox]
    lappend distances [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $middle) + abs(([$box yMin] + [$box yMax]) / 2.0 - $edge)) / $dbu}]
  }
  set distances [lsort -real $distances]
  set count [llength $distances]
  puts [format "  lane %d: %d cells, median %.0f, 90th percentile %.0f, farthest %.0f" $lane $count \
    [lindex $distances [expr {$count / 2}]] [lindex $distances [expr {$count * 9 / 10}]] [lindex $distances end]]
}

# Add up the half-perimeter wire length of chain nets and of the rest
# A net counts as a chain net when it reaches a scan data input (SCD).
set chain 0.0
set functional 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set xs {}
  set ys {}
  set scan 0
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set scan 1
    }
  }
  if {[llength $xs] < 2} {
    continue
  }
  set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  if {$scan} {
    set chain [expr {$chain + $length}]
  } else {
    set functional [expr {$functional + $length}]
  }
}
puts [format "wire length (cell centres, ports left out): chain nets %.0f um, other nets %.0f um" $chain $functional]
