# Chehalis-GZC saturation ECO, shared procedures

# Escape the brackets of a netlist name as the database does
proc db_name {name} {
  return [string map {[ \\[ ] \\]} [string trimleft $name "\\"]]
}

# Read the names of the released cells
proc read_released {} {
  set released {}
  set file [open $::env(RESULTS_DIR)/7_0_released_cells.txt]
  foreach name [split [read $file] "\n"] {
    if {$name ne ""} {
      dict set released $name 1
    }
  }
  close $file
  if {[dict size $released] == 0} {
    utl::error FLW 950 "The list of released cells is empty."
  }
  return $released
}

# List the cells that the ECO added
proc new_cells {block released} {
  set cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]] && ![string match sg13g2_fill* [[$inst getMaster] getName]]
        && ![string match sg13g2_decap* [[$inst getMaster] getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Legalize the new cells and keep every kept cell where it was
# The kept cells are locked, so the legalizer fills free sites only.
proc legalize_new {block released} {
  set before {}
  foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} {
      dict set before [$inst getName] [$inst getLocation]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
  }
  detailed_placement
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
    if {[$inst getLocation] ne [dict get $before $name]} {
      incr moved
    }
  }
  if {$moved > 0} {
    utl::error FLW 951 "Legalization moved $moved released cells."
  }
}

# Find the instance of a list that lies nearest to a point
proc nearest_of {insts x y} {
  set best ""
  set best_distance 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Find the driving instance pin of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Trace a clock net back through buffers and gates to its port
proc clock_port {net} {
  set seen {}
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    if {[dict exists $seen [$net getName]]} {
      return ""
    }
    dict set seen [$net getName] 1
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# Count a net's loads, antenna diodes aside
proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne [[ord::get_db] findMaster sg13g2_antennanp]} {
      incr loads
    }
  }
  return $loads
}

# Route again every net on the given cells
# The global router routes only nets that change while it tracks changes. A
# net with a wire is cleared and reconnected once. A net that was never
# routed is unknown to it, so it is built again under its own name.
proc route_nets_of {block cells list_file} {
  set nets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] 1
      }
    }
  }
  global_route -start_incremental
  set file [open $list_file w]
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      set iterm [lindex [$net getITerms] 0]
      $iterm disconnect
      $iterm connect $net
    } else {
      set fresh [odb::dbNet_create $block ${name}_fresh]
      $fresh setSigType [$net getSigType]
      if {[$net getNonDefaultRule] ne "NULL"} {
        $fresh setNonDefaultRule [$net getNonDefaultRule]
      }
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $fresh
      }
      foreach bterm [$net getBTerms] {
        $bterm disconnect
        $bterm connect $fresh
      }
      odb::dbNet_destroy $net
      $fresh rename $name
    }
    puts $file $name
  }
  close $file
  puts "Nets to route: [dict size $nets]"
  global_route -end_incremental

  detailed_route -output_drc $::env(REPORTS_DIR)/[file rootname [file tail $list_file]]_drc.rpt -verbose 1

  # Repair antennas, with a detailed route after each round
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/[file rootname [file tail $list_file]]_drc.rpt -verbose 1
    incr antenna_rounds
  }
  if {[check_antennas]} {
    utl::warn FLW 970 "Antenna violations remain after $antenna_rounds rounds of repair."
  }
}
