# Chehalis-GZC saturation ECO, repair of the new nets

source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_4_saturation_clock.odb 7_4_saturation_clock.sdc
source [file join [file dirname [info script]] saturation_common.tcl]
set block [ord::get_db_block]
set released [read_released]

# Move new loads off released nets over the kit's fanout limit of 8
# A new pin on a full net goes to the nearest net with room that carries the
# same signal through buffers, such as another copy of ring_load.
proc same_signal_nets {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set found [list $net]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [[lindex $found $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend found $output
        }
      }
    }
  }
  return $found
}

set split_count 0
foreach inst [new_cells $block $released] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [load_count $net] <= 8} {
      continue
    }
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach other [same_signal_nets $net] {
      set driver [net_driver $other]
      if {$driver eq "" || [load_count $other] >= 8} {
        continue
      }
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      # Every copy is full, so the nearest released load of the nearest copy
      # and the new pin share a new buffer in that load's place on the net.
      set nearest ""
      foreach other [same_signal_nets $net] {
        foreach load [$other getITerms] {
          set load_inst [$load getInst]
          if {![$load isInputSignal] || ![dict exists $released [$load_inst getName]]} {
            continue
          }
          lassign [$load_inst getLocation] load_x load_y
          set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
          if {$nearest eq "" || $distance < $best_distance} {
            set nearest $load
            set best $other
            set best_distance $distance
          }
        }
      }
      set split [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] sat_split_[incr split_count]]
      set split_net [odb::dbNet_create $block sat_split_net_$split_count]
      lassign [[$nearest getInst] getLocation] load_x load_y
      $split setLocation $load_x $load_y
      $split setPlacementStatus PLACED
      $nearest disconnect
      $nearest connect $split_net
      [$split findITerm A] connect $best
      [$split findITerm X] connect $split_net
      puts "Split [$best getName]: [[$nearest getInst] getName] and the new pin behind [$split getName]"
      set best $split_net
    }
    $iterm disconnect
    $iterm connect $best
    puts "Moved [$inst getName]/[[$iterm getMTerm] getName] from [$net getName] to [$best getName]"
  }
}

# Leave every released cell alone, and every net that no new cell drives
set added [new_cells $block $released]
set frozen {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend frozen $inst
  }
}
set free 0
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {[$net isSpecial] || $driver eq "" || [dict exists $released [[$driver getInst] getName]]} {
    $net setDoNotTouch 1
    lappend frozen $net
  } else {
    incr free
  }
}
puts "Repair may change $free nets and [llength $added] cells"

# Buffer long new nets and repair slew and capacitance on the changed ones
# A lane's flag runs up to about 1.2 mm to the sequencer.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design -max_wire_length 600 -slew_margin 20 -cap_margin 20

# Legalize the buffers
foreach object $frozen {
  $object setDoNotTouch 0
}
legalize_new $block $released
puts "New cells after repair: [llength [new_cells $block $released]]"

orfs_write_db $::env(RESULTS_DIR)/7_5_saturation_repair.odb
orfs_write_sdc $::env(RESULTS_DIR)/7_5_saturation_repair.sdc
