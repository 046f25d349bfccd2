# Chehalis-GZC hold buffers by the pins they delay

read_db $::env(HOLD_ODB)
set block [ord::get_db_block]

# Follow a hold buffer's output through further hold buffers to its loads
proc hold_loads {inst} {
  set loads {}
  set pending [list $inst]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [[[$current findITerm X] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match hold* [$load getName]]} {
        lappend pending $load
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# Count the chains' heads by the kind of pin at their end
set kinds [dict create]
set units [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr total
  set driver [[[$inst findITerm A] getNet] getITerms]
  set head 1
  foreach iterm $driver {
    if {[$iterm isOutputSignal] && [string match hold* [[$iterm getInst] getName]]} {
      set head 0
    }
  }
  foreach iterm [hold_loads $inst] {
    set load [$iterm getInst]
    set master [$load getMaster]
    if {[$master isBlock]} {
      regsub {\[.*} [[$iterm getMTerm] getName] {} pin
      set kind "SRAM $pin"
    } elseif {[regexp {dfr|dfrb|sdf} [$master getName]]} {
      set kind "register [[$iterm getMTerm] getName]"
    } else {
      set kind "other [$master getName]"
    }
    dict incr kinds $kind
    if {![regexp {^(u_[^.]+\.u_[^.]+|u_[a-z_]+)} [$load getName] unit]} {
      set unit "buffers and logic"
    }
    dict incr units $unit
  }
}
puts "Hold buffers: $total"
puts "Loads behind them by pin kind:"
foreach kind [lsort [dict keys $kinds]] {
  puts [format "  %-28s %6d" $kind [dict get $kinds $kind]]
}
puts "Loads behind them by unit:"
foreach unit [lsort [dict keys $units]] {
  puts [format "  %-28s %6d" $unit [dict get $units $unit]]
}
