# Chehalis-GZC clock gate cloning before the tree

source [file join [file dirname [info script]] cts_pre.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span_limit [expr {$::env(CLOCK_GATE_SPAN) * $dbu}]

# Half perimeter of the box around a list of instance terminals
proc terminal_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

# Halve a group of terminals along its longer side until each part is compact
# A group of fewer than two leaf clusters (16 loads) is left whole.
proc split_terminals {iterms limit} {
  if {[llength $iterms] < 16 || [terminal_span $iterms] <= $limit} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set keyed [lsort -integer -index 0 [lmap iterm $iterms {list [lindex [[$iterm getInst] getLocation] $axis] $iterm}]]
  set half [expr {[llength $keyed] / 2}]
  set low [lmap item [lrange $keyed 0 [expr {$half - 1}]] {lindex $item 1}]
  set high [lmap item [lrange $keyed $half end] {lindex $item 1}]
  return [concat [split_terminals $low $limit] [split_terminals $high $limit]]
}

# Copy a clock gate with the same enables and a new output net
proc clone_gate {gate name clock_net} {
  set block [ord::get_db_block]
  set clone [odb::dbInst_create $block [$gate getMaster] $name]
  foreach pin {GATE SCE} {
    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  [$clone findITerm CLK] connect $clock_net
  set output [odb::dbNet_create $block ${name}_gclk]
  $output setSigType CLOCK
  [$clone findITerm GCLK] connect $output
  return $clone
}

# Find the clock gates whose loads spread too far
# A gate that clocks registers across the die gets a subtree as wide as the
# die behind it, and the builder then delays every other branch to match.
# Such a gate is cloned once for each compact group of its loads, and so is
# every gate above it, so that each group is clocked from clk through a gate
# pair of its own. The copies share the original's enables, and the
# sign-off's equivalence check takes cloned clock gates as enables.
set wide {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set loads {}
  set nested 0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lappend loads $iterm
    if {[regexp {^sg13g2_s?lgcp_} [[[$iterm getInst] getMaster] getName]]} {
      set nested 1
    }
  }
  if {$nested || [llength $loads] < 2} {
    continue
  }
  set span [terminal_span $loads]
  if {$span > $span_limit} {
    lappend wide [list $inst $loads]
    puts [format "Clock gate %s: %d loads over %.0f um" [$inst getName] [llength $loads] [expr {$span / double($dbu)}]]
  }
}

# Clone each wide gate and the gates above it per group of loads
set clones 0
foreach entry $wide {
  lassign $entry gate loads
  set groups [split_terminals $loads $span_limit]
  set chain {}
  set node $gate
  while {1} {
    set driver ""
    foreach iterm [[[$node findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_s?lgcp_} [[$driver getMaster] getName]]} {
      break
    }
    set chain [linsert $chain 0 $driver]
    set node $driver
  }
  set index 0
  foreach group $groups {
    set x 0
    set y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]

    # Build the gate chain from clk down to the group
    # The first group keeps the wide gate itself, fed from its own copy of
    # the gates above.
    set clock_net [[[lindex [concat $chain $gate] 0] findITerm CLK] getNet]
    set names {}
    foreach upper [concat $chain $gate] {
      if {$index == 0 && $upper eq $gate} {
        set clone $gate
        set old_clock [$gate findITerm CLK]
        $old_clock disconnect
        $old_clock connect $clock_net
      } else {
        incr clones
        set clone [clone_gate $upper [$upper getName]_clone$clones $clock_net]
      }
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      set clock_net [[$clone findITerm GCLK] getNet]
      lappend names [$clone getName]
    }
    if {$index > 0} {
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $clock_net
      }
    }
    puts [format "  group %d: %d loads over %.0f um at (%.0f, %.0f) um through %s" $index [llength $group] \
      [expr {[terminal_span $group] / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [join $names]]
    incr index
  }

  # Remove the gates above that no longer clock anything
  foreach upper [lreverse $chain] {
    set output [[$upper findITerm GCLK] getNet]
    set used 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        set used 1
      }
    }
    if {$used} {
      break
    }
    puts "  removed [$upper getName]"
    odb::dbInst_destroy $upper
    odb::dbNet_destroy $output
  }
}
puts "Cloned $clones clock gates"

# Legalize the clones and connect their supplies
if {$clones} {
  global_connect
  detailed_placement
}
