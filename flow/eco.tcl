# Chehalis-GZC timing ECO on the routed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
set block [ord::get_db_block]

# Time with the extracted wires of each corner
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/5_eco_in_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_eco_in_fast.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Note every cell's place and master
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Track changed nets in the global router
# Every edit below comes after this, so that the router knows each new or
# changed net. Without it a pin swap crashes the resizer.
remove_fillers
global_route -start_incremental

# Buffer far clock sinks
# A register far from its leaf buffer sees the clock slew limit at the
# typical corner (154.65 ps at 1,083 um from a buf_16 in run release3). Each
# register clock pin more than 800 um from its net's driver gets a buffer of
# the driver's kind half way, ahead of the timing repair below.
set far_limit [ord::microns_to_dbu 800]
set far_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$iterm eq $driver || ![[$inst getMaster] isSequential]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
      lappend far_pins [list $iterm $driver [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]]
    }
  }
}
foreach item $far_pins {
  lassign $item iterm driver x y
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  insert_buffer -net [get_nets [[$iterm getNet] getName]] -load_pins [get_pins $pin_name] \
    -buffer_cell [[[$driver getInst] getMaster] getName] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name far_clock_buffer
  [$iterm getNet] setSigType CLOCK
  puts "ECO: buffered the clock of $pin_name"
}

# Buffer slow drivers, when ECO_DRIVER_SLEW gives a bound in ns
# Pin swaps and sizing read the routed wires of the old pins, so they can
# promise slack on a path that a small gate drives through a long net and
# lose it once the swapped nets are routed (run lp5). Each standard cell
# output on a path short of the setup margin whose slow-corner slew passes
# the bound gets a buffer beside it for its whole net.
if {[env_var_exists_and_non_empty ECO_DRIVER_SLEW]} {
  set slow_drivers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $::env(ECO_DRIVER_SLEW) && [get_property $pin slack_max] < $::env(SETUP_SLACK_MARGIN)} {
        lappend slow_drivers [list $iterm $slew]
      }
    }
  }
  if {[llength $slow_drivers] > 50} {
    error "ECO: [llength $slow_drivers] drivers over $::env(ECO_DRIVER_SLEW) ns, more than an ECO should buffer"
  }
  foreach item $slow_drivers {
    lassign $item iterm slew
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    insert_buffer -net [get_nets [[$iterm getNet] getName]] -buffer_cell sg13g2_buf_4 \
      -location [list $x $y] -buffer_name drive_buffer
    puts [format "ECO: buffered the output %s (%.3f ns)" $name $slew]
  }
}

# Repair setup, then hold, on the routed wires
# Setup is repaired by sizing and pin swaps only, since buffering a routed
# net stops the resizer (RSZ-0074).
repair_timing_helper -setup -skip_buffering -skip_buffer_removal -skip_gate_cloning
repair_timing_helper -hold

# Buffer nets over the capacitance limit
# With the sign-off extraction a few long nets, such as one from an SRAM
# output, end over their driver's limit at the slow corner. repair_design
# cannot buffer a routed net (RSZ-0074), so each such net gets a buffer
# beside its driver, which the legalizer then places.
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set cap_report [sta::redirect_string_end]
set cap_pins {}
foreach line [split $cap_report "\n"] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)$} $line -> name]} {
    lappend cap_pins $name
  }
}
if {[llength $cap_pins] != [sta::max_capacitance_violation_count]} {
  error "ECO: read [llength $cap_pins] capacitance violations of [sta::max_capacitance_violation_count]"
}
foreach name $cap_pins {
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    error "ECO: $name is not an instance pin"
  }
  set box [$iterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  insert_buffer -net [get_nets [[$iterm getNet] getName]] -buffer_cell sg13g2_buf_4 \
    -location [list $x $y] -buffer_name cap_buffer
  puts "ECO: buffered $name"
}

# Buffer input pins over the slew limit, when ECO_SLEW_BUFFERS is 1
# A long net from a small driver can end over an SRAM input's 0.595 ns
# limit at the slow corner. The pin gets a buffer of its own beside it, so
# the long wire ends on the buffer's input, whose limit is wider.
if {[env_var_equals ECO_SLEW_BUFFERS 1]} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set slew_report [sta::redirect_string_end]
  set slew_pins {}
  foreach line [split $slew_report "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)$} $line -> name] && [lsearch $slew_pins $name] < 0} {
      lappend slew_pins $name
    }
  }
  foreach name $slew_pins {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      error "ECO: $name is not an instance input pin"
    }
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "ECO: timer has no pin $name"
    }
    insert_buffer -net [get_nets [[$iterm getNet] getName]] -load_pins [list $pin] \
      -buffer_cell sg13g2_buf_4 -location [list $x $y] -buffer_name slew_buffer
    puts "ECO: buffered the input $name"
  }
}

# Split buffers over the fanout limit
# Repair leaves a few buffers with more than the kit's 8 loads, and the
# resizer cannot buffer a routed net. Each such buffer gets a twin on the
# same input, the loads other than antenna diodes are shared by position,
# and both nets are routed again below.
set fanout_limit 8
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set split_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne $diode_master} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] <= $fanout_limit || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
    continue
  }
  set keyed {}
  foreach iterm $loads {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set name [$driver getName]_split
  set twin [odb::dbInst_create $block [$driver getMaster] $name]
  lassign [$driver getLocation] x y
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  set twin_net [odb::dbNet_create $block ${name}_net]
  [$twin findITerm A] connect [[$driver findITerm A] getNet]
  [$twin findITerm X] connect $twin_net
  foreach item [lrange $keyed $half end] {
    set iterm [lindex $item 1]
    $iterm disconnect
    $iterm connect $twin_net
  }
  lappend split_nets $net
  puts "Split [$driver getName]: [llength $loads] loads over 2 buffers"
}
global_connect

# Legalize only new and resized cells
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Clear the wires of every net on a changed cell
# Clock nets are included. A far clock sink's buffer leaves the leaf net's
# old wire on a pin of the new net, and the new net has no wire at all.
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net $split_nets {
  dict set nets [$net getName] $net
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $nets] nets to route again"
global_route -end_incremental

# Route the changed nets
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1

# Repair antennas on the rerouted nets
# Longer detours break the ratio again on a few nets, so each round of diodes
# is followed by another detailed route, up to three rounds.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
  incr antenna_rounds
}
if {[check_antennas]} {
  utl::warn FLW 930 "Antenna violations remain after $antenna_rounds rounds of repair."
}

# Fill again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
