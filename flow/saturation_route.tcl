# Chehalis-GZC saturation ECO, routing of the changed nets

source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_5_saturation_repair.odb 7_5_saturation_repair.sdc
source [file join [file dirname [info script]] saturation_common.tcl]
set block [ord::get_db_block]
set released [read_released]
global_connect

# Clear the wires of every net on a new cell
# Each such net is also reconnected once after the global router starts
# tracking changes, so that the router routes it again.
set added [new_cells $block $released]
set nets {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $iterm
    }
  }
}
global_route -start_incremental
set file [open $::env(RESULTS_DIR)/7_6_routed_nets.txt w]
dict for {name iterm} $nets {
  set net [$iterm getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $iterm disconnect
  $iterm connect $net
  puts $file $name
}
close $file
puts "Nets to route: [dict size $nets]"
global_route -end_incremental

# Route the changed nets
detailed_route -output_drc $::env(REPORTS_DIR)/7_6_saturation_drc.rpt -verbose 1

# Repair antennas on the rerouted nets, with a detailed route after each round
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/7_6_saturation_drc.rpt -verbose 1
  incr antenna_rounds
}
if {[check_antennas]} {
  utl::warn FLW 970 "Antenna violations remain after $antenna_rounds rounds of repair."
}

# Fill again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/7_6_saturation_route.odb
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
