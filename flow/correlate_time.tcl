# Chehalis-GZC timing of one corner for correlation

set corner $::env(CORRELATE_CORNER)
set wires $::env(CORRELATE_WIRES)

# Read the corner's libraries and the layout
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(CORRELATE_ODB)

# Load the wires before the constraints
# The port delays in the constraints count from the mean clock arrival, which
# must be measured on the same wires as the paths.
if {$wires in {global_routing placement}} {
  set ::env(CORNERS) $corner
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -$wires
} else {
  read_spef -corner $corner $wires
}

# Read the functional constraints
set ::clock_tree_built 1
read_sdc $::env(CORRELATE_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Load the wires again
# The timer keeps the nets' reduced models from the arrival measurement, and
# only a second read brings in the output loads set after it.
if {$wires in {global_routing placement}} {
  estimate_parasitics -$wires
} else {
  read_spef -corner $corner $wires
}

# Report the worst paths
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::env(CORRELATE_OUT).setup.rpt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::env(CORRELATE_OUT).hold.rpt

# Write every endpoint's slack
set stream [open $::env(CORRELATE_OUT) w]
foreach side {max min} {
  set count 0
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
    set slack [format %.6f [expr {[$end slack] * 1e9}]]
    puts $stream [join [list $side [$end check_role] $slack [get_full_name [$end pin]]] \t]
    incr count
  }
  puts "correlate: $corner $side, $count endpoints"
}
close $stream
