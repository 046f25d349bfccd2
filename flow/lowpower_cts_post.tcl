# Chehalis-GZC release 1.2 clock tree completion

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] lowpower_cts_leaves.tcl]

# Regroup and size the leaves
regroup_clock_leaves 8
size_clock_leaves $::env(CLOCK_LEAF_SPAN)

# Give the ring's ungated tree release 1.1's 16x buffers
# The ring runs at 20 MHz, so its tree's power is small. The builder gives
# the ring three levels more than in release 1.1, and its registers are still
# clocked about 0.25 ns after release 1.1's published arrival, which a trunk
# delay cannot take back.
set large [[ord::get_db] findMaster sg13g2_buf_16]
set ring_buffers 0
set pending [list [[$block findBTerm ring_clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      $inst swapMaster $large
      incr ring_buffers
      lappend pending [[$inst findITerm X] getNet]
    }
  }
}
puts "Ring clock tree: $ring_buffers buffers take sg13g2_buf_16"
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Published mean register arrivals of release 1.1, slow and fast, in ns
# The placement estimate reads clock paths longer than the sign-off
# extraction (3.082 against 2.783 ns on release 1.0's tree), so each target
# is scaled by that ratio.
set published [dict create clk {slow 2.781 fast 1.256} ring_clk {slow 0.994 fast 0.468}]
set estimate_ratio $::env(CLOCK_ESTIMATE_RATIO)

# Mean register arrival of a clock at a corner, in ns
proc trunk_mean {clock corner} {
  return [mean_clock_arrival $clock $corner]
}

# Put a chain of cells between a clock port and its net
# The chain's first cell takes the port's net, and its last cell drives a
# new net that takes every load of the port's net.
proc build_trunk {clock masters} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port [$block findBTerm $clock]
  set port_net [$port getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set box [$port getBBox]
  set x [$box xCenter]
  set y [expr {[[$block getCoreArea] yMin] + 5 * $dbu}]
  set input $port_net
  set index 0
  foreach master_name $masters {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${clock}_trunk_$index]
    $inst setLocation [expr {$x + $index * 6 * $dbu}] $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${clock}_trunk_${index}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    set input $output
    incr index
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  global_connect
  estimate_parasitics -placement
}

# Take a clock's trunk chain out again
proc remove_trunk {clock} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $clock] getNet]
  set index 0
  set last $port_net
  while {[set inst [$block findInst ${clock}_trunk_$index]] ne "NULL"} {
    set last [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    incr index
  }
  if {$last ne $port_net} {
    foreach iterm [$last getITerms] {
      $iterm disconnect
      $iterm connect $port_net
    }
    odb::dbNet_destroy $last
  }
  for {set i 0} {$i < $index - 1} {incr i} {
    set net [$block findNet ${clock}_trunk_${i}_net]
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  estimate_parasitics -placement
}

# Delay each clock's trunk to its published mean
# One cell of each kind is measured in place, and the mix that comes
# nearest the targets at both corners is built.
set kinds {sg13g2_buf_8 sg13g2_dlygate4sd3_1}
dict for {clock targets} $published {
  set bare [dict create]
  set need [dict create]
  foreach corner {slow fast} {
    dict set bare $corner [trunk_mean $clock $corner]
    dict set need $corner [expr {[dict get $targets $corner] / $estimate_ratio - [dict get $bare $corner]}]
  }
  puts [format "Trunk %s: mean %.3f / %.3f ns at slow / fast, %.3f / %.3f ns to add" $clock \
    [dict get $bare slow] [dict get $bare fast] [dict get $need slow] [dict get $need fast]]
  set steps [dict create]
  foreach kind $kinds {
    build_trunk $clock [list $kind sg13g2_buf_8]
    set two [dict create slow [trunk_mean $clock slow] fast [trunk_mean $clock fast]]
    remove_trunk $clock
    build_trunk $clock [list sg13g2_buf_8]
    foreach corner {slow fast} {
      dict set steps $kind $corner [expr {[dict get $two $corner] - [trunk_mean $clock $corner]}]
    }
    dict set steps $kind last_slow [expr {[trunk_mean $clock slow] - [dict get $bare slow]}]
    dict set steps $kind last_fast [expr {[trunk_mean $clock fast] - [dict get $bare fast]}]
    remove_trunk $clock
    puts [format "  %s adds %.3f / %.3f ns" $kind [dict get $steps $kind slow] [dict get $steps $kind fast]]
  }
  set best ""
  set best_error 1e9
  set last_slow [dict get $steps sg13g2_buf_8 last_slow]
  set last_fast [dict get $steps sg13g2_buf_8 last_fast]
  for {set buffers 0} {$buffers <= 12} {incr buffers} {
    for {set delays 0} {$delays <= 12} {incr delays} {
      set slow [expr {$last_slow + $buffers * [dict get $steps sg13g2_buf_8 slow] + $delays * [dict get $steps sg13g2_dlygate4sd3_1 slow]}]
      set fast [expr {$last_fast + $buffers * [dict get $steps sg13g2_buf_8 fast] + $delays * [dict get $steps sg13g2_dlygate4sd3_1 fast]}]
      set error [expr {max(abs($slow - [dict get $need slow]), abs($fast - [dict get $need fast]))}]
      if {$error < $best_error - 1e-6} {
        set best_error $error
        set best [list $buffers $delays]
      }
    }
  }
  if {[dict get $need slow] < [dict get $steps sg13g2_buf_8 last_slow] / 2} {
    puts [format "Trunk %s: no delay, mean %.3f / %.3f ns, target %.3f / %.3f ns" $clock \
      [dict get $bare slow] [dict get $bare fast] \
      [expr {[dict get $targets slow] / $estimate_ratio}] [expr {[dict get $targets fast] / $estimate_ratio}]]
    continue
  }
  lassign $best buffers delays
  set chain [concat [lrepeat $delays sg13g2_dlygate4sd3_1] [lrepeat $buffers sg13g2_buf_8] sg13g2_buf_8]
  build_trunk $clock $chain
  puts [format "Trunk %s: %d delay cells and %d buffers, mean %.3f / %.3f ns, target %.3f / %.3f ns" $clock \
    $delays [expr {$buffers + 1}] [trunk_mean $clock slow] [trunk_mean $clock fast] \
    [expr {[dict get $targets slow] / $estimate_ratio}] [expr {[dict get $targets fast] / $estimate_ratio}]]
}

# Finish as release 1.0 does: split, SRAM taps, timing repair
source [file join [file dirname [info script]] cts_post.tcl]

# Take out rebuffer chains that the last repair strung again
# On run lp2 the repair after the first removal strung 37 buffers on an SRAM
# enable path, 4.2 ns of it. Each chain found is removed and the design is
# repaired by sizing alone, so no new chain can form.
for {set round 0} {$round < 3} {incr round} {
  set chains [rebuffer_chains]
  puts "Rebuffer chains after repair: [llength $chains] cells"
  if {![llength $chains]} {
    break
  }
  remove_buffers {*}$chains
  estimate_parasitics -placement
  repair_timing_helper -setup -skip_buffering
  repair_timing_helper -hold
  detailed_placement
  global_connect
  estimate_parasitics -placement
}
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
