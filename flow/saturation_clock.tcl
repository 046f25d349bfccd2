# Chehalis-GZC saturation ECO, clock, reset and scan enable of the new flops

source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_3_saturation_scan.odb 7_3_saturation_scan.sdc
source [file join [file dirname [info script]] saturation_common.tcl]
source $::env(SATURATION_CONES)
set block [ord::get_db_block]
set released [read_released]

# Find the buffers to twin above a released pin
# A clock leaf qualifies when a buffer drives it and every sink is a
# register's clock pin. That rules out clock gates and the SRAM taps, which
# run 0.4 to 0.6 ns early. Where the leaf buffer's input net already carries
# the kit's fanout limit of 8, the buffer above it is twinned as well, and so
# on up, so that the twins keep the released number of stages. A tie cell
# needs no input and is twinned alone.
proc twin_chain {iterm kind} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    return ""
  }
  if {$kind eq "clock"} {
    foreach sink [$net getITerms] {
      if {$sink ne $driver && ([[$sink getMTerm] getName] ne "CLK" || ![[[$sink getInst] getMaster] isSequential])} {
        return ""
      }
    }
  }
  set chain {}
  while {1} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_tiehi" && $kind eq "reset" && $chain eq ""} {
      return [list $inst]
    }
    if {![string match sg13g2_buf_* $master] || [llength $chain] >= 4} {
      return ""
    }
    set chain [linsert $chain 0 $inst]
    set input_net [[$inst findITerm A] getNet]
    if {[load_count $input_net] < 8} {
      return $chain
    }
    set driver [net_driver $input_net]
    if {$driver eq ""} {
      return ""
    }
  }
}

# Find a released reset or scan enable net with room, near a new flop
# These nets are constant in the functional mode, so a nearby net of the
# same tree serves as well as a twin, and costs no cell. The scan enable is
# taken from registers of the same clock, since its delay to the ring's
# registers is bounded by the crossing's maximum delay.
proc pick_net {block inst candidates pin} {
  lassign [$inst getLocation] x y
  set limit [ord::microns_to_dbu 100]
  foreach candidate $candidates {
    lassign [$candidate getLocation] candidate_x candidate_y
    if {abs($candidate_x - $x) + abs($candidate_y - $y) > $limit} {
      continue
    }
    set net [[$candidate findITerm $pin] getNet]
    set driver [net_driver $net]
    set master [expr {$driver eq "" ? "" : [[[$driver getInst] getMaster] getName]}]
    if {([string match sg13g2_buf_* $master] || $master eq "sg13g2_tiehi") && [load_count $net] < 8} {
      return $net
    }
  }
  return ""
}

# Pick, for each new flop, the nearest released flop whose drivers qualify
proc pick_chain {block inst candidates pin kind} {
  lassign [$inst getLocation] x y
  set keyed {}
  foreach candidate $candidates {
    lassign [$candidate getLocation] candidate_x candidate_y
    lappend keyed [list [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}] $candidate]
  }
  foreach item [lsort -integer -index 0 $keyed] {
    set chain [twin_chain [[lindex $item 1] findITerm $pin] $kind]
    if {$chain ne ""} {
      return $chain
    }
  }
  utl::error FLW 963 "No released $kind driver qualifies for [$inst getName]."
}

# Give each new flop a twin of a qualifying driver, one twin per driver
set twins {}
set count 0
foreach item $new_registers {
  lassign $item name master q_name data reset clock_siblings reset_siblings
  set inst [$block findInst [db_name $name]]
  set clock_candidates {}
  foreach sibling $clock_siblings {
    lappend clock_candidates [$block findInst [db_name $sibling]]
  }
  set reset_candidates {}
  foreach sibling $reset_siblings {
    lappend reset_candidates [$block findInst [db_name $sibling]]
  }
  foreach {pin kind candidates} [list CLK clock $clock_candidates RESET_B reset $reset_candidates \
                                   SCE scan_en $clock_candidates] {
    if {$kind ne "clock"} {
      set net [pick_net $block $inst $candidates $pin]
      if {$net ne ""} {
        [$inst findITerm $pin] connect $net
        puts "[$inst getName] $pin on [$net getName]"
        continue
      }
    }
    set above ""
    foreach driver [pick_chain $block $inst $candidates $pin $kind] {
      set key [list $kind [$driver getName]]
      if {[dict exists $twins $key] && [load_count [[[dict get $twins $key] getFirstOutput] getNet]] < 8} {
        set above [dict get $twins $key]
        continue
      }
      set twin [odb::dbInst_create $block [$driver getMaster] sat_${kind}_twin_$count]
      set driver_net [[$driver getFirstOutput] getNet]
      set net [odb::dbNet_create $block sat_${kind}_net_$count]
      $net setSigType [$driver_net getSigType]
      if {[$driver_net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule [$driver_net getNonDefaultRule]
      }
      set input [$driver findITerm A]
      if {$input ne "NULL"} {
        [$twin findITerm A] connect [expr {$above eq "" ? [$input getNet] : [[$above getFirstOutput] getNet]}]
      }
      [$twin getFirstOutput] connect $net
      lassign [$driver getLocation] x y
      $twin setLocation $x $y
      $twin setPlacementStatus PLACED
      puts "Twin [$twin getName] of [$driver getName] ([[$driver getMaster] getName])"
      dict set twins $key $twin
      set above $twin
      incr count
    }
    [$inst findITerm $pin] connect [[$above getFirstOutput] getNet]
    puts "[$inst getName] $pin from [$above getName]"
  }
}
puts "Twins: $count"
global_connect

# Legalize the twins
legalize_new $block $released
foreach inst [new_cells $block $released] {
  foreach pin {CLK RESET_B SCE SCD D} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      utl::error FLW 964 "Pin $pin of [$inst getName] is left open."
    }
  }
}

orfs_write_db $::env(RESULTS_DIR)/7_4_saturation_clock.odb
orfs_write_sdc $::env(RESULTS_DIR)/7_4_saturation_clock.sdc
