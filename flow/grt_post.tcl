# Chehalis-GZC global routing completion

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -global_routing

# Find SRAM inputs with slow edges
# Repair can leave an SRAM input on a weak driver with a long wire, beyond the
# SRAM's input slew limit of 0.6 ns. Setup at these inputs has several
# nanoseconds to spare, so they get a buffer of their own.
set slow_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$inst getName]/[[$iterm getMTerm] getName]
    if {[get_property [get_pins $name] slew_max] > 0.5} {
      dict lappend slow_pins [$net getName] $iterm
    }
  }
}

# Buffer them just outside the pin-edge halo
set halo [expr {$::env(MACRO_PIN_HALO) + 2}]
set count 0
global_route -start_incremental
dict for {net_name iterms} $slow_pins {
  set x 0
  set names {}
  foreach iterm $iterms {
    set x [expr {$x + [[$iterm getBBox] xCenter]}]
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  set x [expr {$x / double([llength $iterms]) / $dbu}]
  set inst [[lindex $iterms 0] getInst]
  set macro_box [$inst getBBox]
  if {[[[lindex $iterms 0] getBBox] yCenter] < ([$macro_box yMin] + [$macro_box yMax]) / 2} {
    set y [expr {[$macro_box yMin] / double($dbu) - $halo}]
  } else {
    set y [expr {[$macro_box yMax] / double($dbu) + $halo}]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] sram_input_buffer_$count]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set load_net [odb::dbNet_create $block sram_input_net_$count]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $load_net
  }
  [$buffer findITerm A] connect [$block findNet $net_name]
  [$buffer findITerm X] connect $load_net
  puts "Buffered [join $names] on $net_name"
  incr count
}
puts "Buffered $count SRAM input nets"
global_connect

# Repair hold again
# A new buffer speeds up its net, and the SRAM inputs need up to 0.9 ns of
# hold. The resizer refuses global-route parasitics once cells were added
# outside it (EST-0104), so this repair sees placement estimates.
estimate_parasitics -placement
repair_timing_helper -hold
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Report the electrical checks and timing
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
report_tns
