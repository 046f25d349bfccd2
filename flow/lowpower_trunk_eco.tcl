# Chehalis-GZC release 1.2 trunk delay on the extracted layout

# Tune the trunk to release 1.1's published mean arrival
# The trunk was sized on the placement estimate. On the extracted wires
# each step tries every trunk cell in every candidate master, and one more
# cell of each at the chain's end, and keeps the change that brings the mean
# arrival nearest the targets at the slow and fast corners, until none does
# better. The tree's cells slow down more from the fast to the slow corner
# than release 1.1's did, so the two corners can rarely both be met.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set trunk_targets [dict create slow 2.781 fast 1.256]
set trunk_masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

proc trunk_error {targets} {
  set error 0.0
  dict for {corner target} $targets {
    set error [expr {max($error, abs([mean_clock_arrival clk $corner] - $target))}]
  }
  return $error
}

set trunk_cells {}
set index 0
while {[set inst [$block findInst clk_trunk_$index]] ne "NULL"} {
  lappend trunk_cells $inst
  incr index
}
if {![llength $trunk_cells]} {
  error "ECO: no trunk cells on clk"
}
set error [trunk_error $trunk_targets]
puts [format "ECO trunk: %d cells, mean %.3f / %.3f ns at slow / fast, %.3f ns from the targets" \
  [llength $trunk_cells] [mean_clock_arrival clk slow] [mean_clock_arrival clk fast] $error]
# Add a cell at the chain's end, ahead of the loads
proc trunk_append {cells master_name} {
  set block [ord::get_db_block]
  set last [lindex $cells end]
  set net [[$last findITerm X] getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] clk_trunk_[llength $cells]]
  lassign [$last getLocation] x y
  $inst setLocation [expr {$x + [[$last getMaster] getWidth]}] $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block clk_trunk_[llength $cells]_net]
  $output setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  return $inst
}

proc trunk_unappend {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

for {set step 0} {$step < 8 && $error > 0.010} {incr step} {
  set best ""
  foreach inst $trunk_cells {
    set original [$inst getMaster]
    foreach name $trunk_masters {
      if {$name eq [$original getName]} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $name]
      set trial [trunk_error $trunk_targets]
      if {$trial < $error - 0.002} {
        set error $trial
        set best [list swap $inst $name]
      }
      $inst swapMaster $original
    }
  }
  if {[llength $trunk_cells] < 12} {
    foreach name $trunk_masters {
      set added [trunk_append $trunk_cells $name]
      set trial [trunk_error $trunk_targets]
      trunk_unappend $added
      if {$trial < $error - 0.002} {
        set error $trial
        set best [list append "" $name]
      }
    }
  }
  if {$best eq ""} {
    break
  }
  lassign $best move inst name
  if {$move eq "swap"} {
    $inst swapMaster [[ord::get_db] findMaster $name]
  } else {
    set inst [trunk_append $trunk_cells $name]
    lappend trunk_cells $inst
  }
  puts [format "ECO trunk: %s %s with %s, mean %.3f / %.3f ns, %.3f ns from the targets" $move [$inst getName] $name \
    [mean_clock_arrival clk slow] [mean_clock_arrival clk fast] $error]
}
