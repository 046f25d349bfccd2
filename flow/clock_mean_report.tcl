# Chehalis-GZC clock arrivals at one corner

# Load one corner only
# With several corners loaded, a generated or gated clock's latency mixes
# them, so each corner is timed in a session of its own.
set corner $::env(CLOCK_CORNER)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
set libraries [dict create \
  slow [list ${cells}_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib] \
  typ [list ${cells}_typ_1p20V_25C.lib ${sram}_typ_1p20V_25C.lib] \
  fast [list ${cells}_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib]]
define_corners $corner
foreach library [dict get $libraries $corner] {
  read_liberty -corner $corner $library
}
read_db $::env(CLOCK_ODB)

# Parasitics: a SPEF, or the flow's estimate at this corner
# CLOCK_ESTIMATE is placement or global_routing, with the layer values of
# flow/rc.tcl, as the flow's own stages read the tree.
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} elseif {[info exists ::env(CLOCK_ESTIMATE)]} {
  set ::env(CORNERS) $corner
  source [file join [file dirname [info script]] rc.tcl]
  estimate_parasitics -$::env(CLOCK_ESTIMATE)
  puts "parasitics: $::env(CLOCK_ESTIMATE) estimate"
} else {
  error "set CLOCK_SPEF or CLOCK_ESTIMATE"
}
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 4

# Mean register arrival of each clock, as the port budgets count it
set block [ord::get_db_block]
foreach clock {clk ring_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  set times {}
  dict for {pin corners} $pins {
    lappend times [lindex [dict values $corners] 0]
  }
  set times [lsort -real $times]
  puts [format "clock %s %s: %d registers, mean %.3f ns, min %.3f ns, max %.3f ns" $clock $corner \
    [llength $times] [expr {[lindex [dict values $means] 0] * 1e9}] [expr {[lindex $times 0] * 1e9}] [expr {[lindex $times end] * 1e9}]]
}

# SRAM clock pins against the clk mean
set mean [expr {[lindex [dict values [lindex [::clock_arrival::measure clk] 2]] 0] * 1e9}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set times [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/A_CLK] vertices] 0] rise 1]
  set arrival [expr {[lindex [dict values [dict get $times clk]] 0] * 1e9}]
  puts [format "sram %s %s: arrival %.3f ns, %.3f ns before the mean" [$inst getName] $corner $arrival [expr {$mean - $arrival}]]
}

# Count the clock network's cells by master
set masters [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set master [[$iterm getInst] getMaster]
      if {[regexp {^sg13g2_(buf|inv|dly|slgcp|lgcp)} [$master getName]]} {
        dict incr masters [$master getName]
      }
    }
  }
}
dict for {master count} $masters {
  puts [format "clock cell %s: %d" $master $count]
}
