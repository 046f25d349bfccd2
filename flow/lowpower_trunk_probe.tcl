# Chehalis-GZC release 1.2 trunk probe on the tree's database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "Trunk probe: as built, mean %.3f / %.3f ns at slow / fast" \
  [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]

# Find the chain and its root net
set port_net [[$block findBTerm clk] getNet]
set index 0
while {[$block findInst clk_trunk_$index] ne "NULL"} {
  incr index
}
set kept [$block findInst clk_trunk_[expr {$index - 1}]]
set root_net [[$kept findITerm X] getNet]
set root_loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend root_loads $iterm
    lassign [[$iterm getInst] getLocation] x y
    puts [format "Trunk probe: root load %s at %.1f %.1f" [[$iterm getInst] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}

# Replace the chain as the trunk ECO does
# TRUNK_PROBE_MODE one: one buffer drives the root net; two: one buffer
# drives the kept last cell; two16: the same with the kept cell at 16x.
set mode $::env(TRUNK_PROBE_MODE)
set removed [expr {$mode eq "one" ? $index : $index - 1}]
if {$mode ne "one"} {
  [$kept findITerm A] disconnect
}
for {set i 0} {$i < $removed} {incr i} {
  set inst [$block findInst clk_trunk_$i]
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
}
lassign $::env(TRUNK_POINTS) x y
set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clk_trunk_far_0]
$inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
$inst setPlacementStatus PLACED
set output [odb::dbNet_create $block clk_trunk_far_0_net]
$output setSigType CLOCK
[$inst findITerm A] connect $port_net
[$inst findITerm X] connect $output
if {$mode eq "one"} {
  foreach iterm $root_loads {
    $iterm connect $output
  }
} else {
  [$kept findITerm A] connect $output
  if {$mode eq "two16"} {
    $kept swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
  }
}

# Report the mean on the placement estimate
estimate_parasitics -placement
puts [format "Trunk probe: %s at %s, mean %.3f / %.3f ns at slow / fast" $mode $::env(TRUNK_POINTS) \
  [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]
