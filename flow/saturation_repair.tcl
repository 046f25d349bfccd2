# Chehalis-GZC saturation ECO, repair of the new nets

source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_4_saturation_clock.odb 7_4_saturation_clock.sdc
source [file join [file dirname [info script]] saturation_common.tcl]
set block [ord::get_db_block]
set released [read_released]

# Leave every released cell alone, and every net that no new cell drives
set added [new_cells $block $released]
set frozen {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend frozen $inst
  }
}
set free 0
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {[$net isSpecial] || $driver eq "" || [dict exists $released [[$driver getInst] getName]]} {
    $net setDoNotTouch 1
    lappend frozen $net
  } else {
    incr free
  }
}
puts "Repair may change $free nets and [llength $added] cells"

# Buffer long new nets and repair slew and capacitance on the changed ones
# A lane's flag runs up to about 1.2 mm to the sequencer.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design -max_wire_length 600 -slew_margin 20 -cap_margin 20

# Legalize the buffers
foreach object $frozen {
  $object setDoNotTouch 0
}
legalize_new $block $released
puts "New cells after repair: [llength [new_cells $block $released]]"

orfs_write_db $::env(RESULTS_DIR)/7_5_saturation_repair.odb
orfs_write_sdc $::env(RESULTS_DIR)/7_5_saturation_repair.sdc
