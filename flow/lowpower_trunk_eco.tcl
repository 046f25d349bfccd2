# Chehalis-GZC release 1.2 trunk ECO: a wire delay above the first branch
#
# Every cell delay of the kit grows 2.0 to 2.4 times from the fast to the
# slow corner, and release 1.2's routed tree 2.43 times, where release 1.1's
# published mean arrivals (2.781 and 1.256 ns) grow 2.21 times. A trunk of
# cells therefore cannot bring the mean within 50 ps of both. Wire delay
# grows only with the sign-off's capacitance, 1.12 / 0.88 = 1.27 times, so
# this stage replaces the trunk chain at the clk port, but for its last
# cell, by the cells of TRUNK_CELLS at the places of TRUNK_POINTS (x y pairs
# in um), whose nets route on TRUNK_LAYERS, and routes them again on the
# routed database. The last cell and the root net it drives stay as built:
# a driver moved onto the root net moves the tree's first branch point and
# unbalances the branches below it.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cells $::env(TRUNK_CELLS)
set points $::env(TRUNK_POINTS)
if {[llength $points] != 2 * [llength $cells]} {
  error "TRUNK_POINTS needs an x and a y for each of the [llength $cells] cells of TRUNK_CELLS"
}

# Route the rerouted clock nets on the trunk's layers
# Set before the incremental start (run lptrunk_f) or after it (runs
# lptrunk_a to lptrunk_e), the limit gave the same wires.
if {[info exists ::env(TRUNK_LAYERS)] && $::env(TRUNK_LAYERS) ne ""} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(TRUNK_LAYERS)
  puts "Trunk ECO: clock nets route on $::env(TRUNK_LAYERS)"
}
remove_fillers
global_route -start_incremental

# Take the old chain out but for its last cell, which keeps driving the
# tree's root net as built, so the first branch point does not move
set port_net [[$block findBTerm clk] getNet]
set index 0
while {[$block findInst clk_trunk_$index] ne "NULL"} {
  incr index
}
if {$index == 0} {
  error "no trunk chain clk_trunk_* at the clk port"
}
set kept [$block findInst clk_trunk_[expr {$index - 1}]]
set kept_input [$kept findITerm A]
puts "Trunk ECO: old chain of $index cells, [$kept getName] kept on root net [[[$kept findITerm X] getNet] getName]"
[$kept findITerm A] disconnect
for {set i 0} {$i < $index - 1} {incr i} {
  set inst [$block findInst clk_trunk_$i]
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
}
for {set i 0} {$i < $index - 1} {incr i} {
  set net [$block findNet clk_trunk_${i}_net]
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
foreach iterm [$port_net getITerms] {
  puts "Trunk ECO: port net still has [[$iterm getInst] getName]"
}

# Build the new cells from the port to the kept cell
set input $port_net
set new_nets [list $port_net]
set i 0
foreach master_name $cells {x y} $points {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] clk_trunk_far_$i]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block clk_trunk_far_${i}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  lappend new_nets $output
  set input $output
  incr i
}
$kept_input connect $input

# Size the kept cell, which then moves in legalization with its root net
# rerouted
set root_net [[$kept findITerm X] getNet]
set kept_moves 0
if {[info exists ::env(TRUNK_KEPT_CELL)] && $::env(TRUNK_KEPT_CELL) ne ""
    && $::env(TRUNK_KEPT_CELL) ne [[$kept getMaster] getName]} {
  $kept swapMaster [[ord::get_db] findMaster $::env(TRUNK_KEPT_CELL)]
  lappend new_nets $root_net
  set kept_moves 1
  puts "Trunk ECO: [$kept getName] takes $::env(TRUNK_KEPT_CELL)"
}
global_connect

# Legalize the new cells alone
foreach inst [$block getInsts] {
  if {![string match clk_trunk_far_* [$inst getName]] && !($kept_moves && $inst eq $kept) && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach net $new_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    puts [format "Trunk ECO: %s %s %s at %.1f %.1f" [$net getName] [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
  incr antenna_rounds
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
