# Chehalis-GZC release 1.2 trunk delay on the extracted layout

# Swap trunk cells to release 1.1's published mean arrival
# The trunk was sized on the placement estimate. On the extracted wires
# each step tries every trunk cell in every candidate master and keeps the
# swap that brings the mean arrival nearest the targets at the slow and fast
# corners, until no swap does better.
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
for {set step 0} {$step < 6 && $error > 0.010} {incr step} {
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
        set best [list $inst $name]
      }
      $inst swapMaster $original
    }
  }
  if {$best eq ""} {
    break
  }
  lassign $best inst name
  $inst swapMaster [[ord::get_db] findMaster $name]
  puts [format "ECO trunk: %s takes %s, mean %.3f / %.3f ns, %.3f ns from the targets" [$inst getName] $name \
    [mean_clock_arrival clk slow] [mean_clock_arrival clk fast] $error]
}
