# Chehalis-GZC clock tree probe, the tree alone

source [file join [file dirname [info script]] clock_tree_report.tcl]
set block [ord::get_db_block]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree

# Count the clock network's cells and the widest clock net
set masters [dict create]
set widest 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict incr masters [[[$iterm getInst] getMaster] getName]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set widest [expr {max($widest, $loads)}]
}
set area 0.0
dict for {master count} $masters {
  set cell [[ord::get_db] findMaster $master]
  set area [expr {$area + $count * [$cell getWidth] * [$cell getHeight] / 1e6}]
  puts [format "probe: clock cell %s %d" $master $count]
}
puts [format "probe: clock cells area %.0f um2, widest clock net %d loads" $area $widest]
foreach corner {slow fast} {
  puts [format "probe: mean clk arrival %s %.3f ns" $corner [mean_clock_arrival clk $corner]]
}
report_worst_slack -min
report_worst_slack -max
