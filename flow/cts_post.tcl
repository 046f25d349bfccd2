# Chehalis-GZC clock tree completion

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source /opt/signoff/sdc.tcl

# Save the bare tree
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb

# Split tree buffers over the fanout limit
# The builder gives a small tree's root 16 branches, against the kit's limit
# of 8. Each such buffer gets a twin on the same input, and the loads are
# shared between the two by position, so the tree keeps its depth.
set fanout_limit 8
set split_pass 0
while {1} {
  set crowded {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver ne "" && [llength $loads] > $fanout_limit && [regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
      lappend crowded [list $net $driver $loads]
    }
  }
  if {![llength $crowded] || [incr split_pass] > 4} {
    break
  }
  foreach entry $crowded {
    lassign $entry net driver loads
    set groups [expr {int(ceil([llength $loads] / double($fanout_limit)))}]
    set xs {}
    set ys {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set keyed {}
    foreach iterm $loads {
      lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set size [expr {int(ceil([llength $keyed] / double($groups)))}]
    set input_net [[$driver findITerm A] getNet]
    for {set group 1} {$group < $groups} {incr group} {
      set name [$driver getName]_split$group
      set twin [odb::dbInst_create $block [$driver getMaster] $name]
      lassign [$driver getLocation] x y
      $twin setLocation $x $y
      $twin setPlacementStatus PLACED
      set twin_net [odb::dbNet_create $block ${name}_net]
      $twin_net setSigType CLOCK
      [$twin findITerm A] connect $input_net
      [$twin findITerm X] connect $twin_net
      foreach item [lrange $keyed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
        set iterm [lindex $item 1]
        $iterm disconnect
        $iterm connect $twin_net
      }
    }
    puts "Split [$driver getName]: [llength $loads] loads over $groups buffers"
  }
}
global_connect

# Propagate the built tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrival of a rising clock at a pin, midway between early and late
proc clock_arrival {pin_name corner} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr {[dict get $times clk $corner] * 1e9}]
}

# Collect the ungated part of the clk tree
# A tap must come before every clock gate, or it would stop the SRAM's clock
# with the gate's enable.
set taps {}
set root [$block findNet $::sram_clock_net]
if {$root eq "NULL"} {
  utl::error FLW 922 "The SRAM clock net $::sram_clock_net is gone after the tree."
}
set pending [list $root]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "A" || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} {
      continue
    }
    lappend taps [list $output [$inst getName]]
    lappend pending $output
  }
}
puts "Ungated clk tree: [llength $taps] buffers"

# Measure the registers' mean arrival
set mean [mean_clock_arrival clk slow]
set early_min 0.4
set early_max 0.6
set target [expr {$mean - ($early_min + $early_max) / 2.0}]
puts [format "Mean register arrival at the slow corner: %.3f ns, SRAM target %.3f ns" $mean $target]

# Rank the taps near an SRAM clock pin
proc rank_taps {taps x y target} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ranked {}
  foreach tap $taps {
    lassign $tap net driver
    set arrival [clock_arrival $driver/X slow]
    lassign [[$block findInst $driver] getLocation] driver_x driver_y
    set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
    # Count 0.1 ns for the new buffer and 0.1 ns for each 200 um of wire
    set predicted [expr {$arrival + 0.1 + $distance / 2000.0}]
    lappend ranked [list [expr {abs($predicted - $target) + $distance / 4000.0}] $net $driver $distance]
  }
  return [lsort -real -index 0 $ranked]
}

# Tap each SRAM through its own buffer
# The buffer stands just outside the pin-edge halo, and the next candidate is
# tried if the measured arrival falls outside the window.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  set pin_box [$pin getBBox]
  set macro_box [$inst getBBox]
  set x [$pin_box xCenter]
  set halo [expr {round(($::env(MACRO_PIN_HALO) + 2) * $dbu)}]
  if {[$pin_box yCenter] < ([$macro_box yMin] + [$macro_box yMax]) / 2} {
    set y [expr {[$macro_box yMin] - $halo}]
  } else {
    set y [expr {[$macro_box yMax] + $halo}]
  }
  set name sram_clock_tap_$index
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $pin connect $net
  [$buffer findITerm X] connect $net
  set input [$buffer findITerm A]
  set chosen ""
  foreach candidate [lrange [rank_taps $taps $x $y $target] 0 5] {
    lassign $candidate score tap_net driver distance
    $input connect $tap_net
    estimate_parasitics -placement
    set arrival [clock_arrival [$inst getName]/A_CLK slow]
    set early [expr {$mean - $arrival}]
    puts [format "  %s from %s (%.0f um): %.3f ns, %.3f ns early" [$inst getName] $driver $distance $arrival $early]
    if {$early >= $early_min && $early <= $early_max} {
      set chosen $driver
      break
    }
    $input disconnect
  }
  if {$chosen eq ""} {
    utl::error FLW 921 "No tap of the clk tree clocks [$inst getName] $early_min to $early_max ns early."
  }
  incr index
}
global_connect

# Legalize the tap buffers
detailed_placement
estimate_parasitics -placement

# Read the constraints again with the tree
# The port budgets now count from the registers' mean arrival.
source $::env(CHEHALIS_SDC)

# Report the SRAM clock arrivals at both corners
set mean_fast [mean_clock_arrival clk fast]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set slow [clock_arrival [$inst getName]/A_CLK slow]
    set fast [clock_arrival [$inst getName]/A_CLK fast]
    puts [format "SRAM clock %s: %.3f ns early at slow, %.3f ns early at fast" \
      [$inst getName] [expr {$mean - $slow}] [expr {$mean_fast - $fast}]]
  }
}

# Find chains of four or more rebuffer cells
proc rebuffer_chains {} {
  set links {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
      dict set links [$inst getName] [[lindex $loads 0] getName]
    }
  }
  set heads [dict keys $links]
  foreach next [dict values $links] {
    set heads [lsearch -all -inline -not -exact $heads $next]
  }
  set names {}
  foreach head $heads {
    set chain [list $head]
    while {[dict exists $links [lindex $chain end]]} {
      lappend chain [dict get $links [lindex $chain end]]
    }
    if {[llength $chain] >= 4} {
      lappend names {*}$chain
    }
  }
  return $names
}

# Repair setup and hold at both corners
# repair_timing can string dozens of minimum buffers on one path and then give
# up on it. Such chains are taken out and the design is repaired once more.
report_worst_slack -max
report_worst_slack -min
repair_timing_helper
set chains [rebuffer_chains]
puts "Rebuffer chains: [llength $chains] cells"
if {[llength $chains]} {
  remove_buffers {*}$chains
  estimate_parasitics -placement
  report_worst_slack -max
  repair_timing_helper
}
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
