# Chehalis-GZC saturation ECO, clock arrivals of the new flops

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_1_fill.sdc
source [file join [file dirname [info script]] saturation_common.tcl]
set block [ord::get_db_block]
set released [read_released]
read_spef -corner $::env(SATURATION_CORNER) $::env(SATURATION_SPEF)
set_propagated_clock [all_clocks]
set corner $::env(SATURATION_CORNER)

# Time the design once, since the arrival properties read the search
report_worst_slack -max -digits 4

# Sum the released registers' arrivals by clock port
set sum {}
set count {}
set new_sinks {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$inst findITerm Q] eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set port [clock_port [$clock_pin getNet]]
  set arrival [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] arrival_max_rise]
  if {[dict exists $released [$inst getName]]} {
    dict incr count $port
    dict set sum $port [expr {([dict exists $sum $port] ? [dict get $sum $port] : 0) + $arrival}]
  } else {
    lappend new_sinks [list [$inst getName] $port $arrival]
  }
}

# Compare each new sink with the mean of its clock
set file [open $::env(RESULTS_DIR)/7_7_clock_arrivals_$corner.txt w]
puts $file [format "%-48s %-9s %9s %9s %9s" "New register ($corner)" clock "arrival" "mean" "offset"]
foreach item $new_sinks {
  lassign $item name port arrival
  set mean [expr {[dict get $sum $port] / [dict get $count $port]}]
  puts $file [format "%-48s %-9s %9.3f %9.3f %+9.3f" $name $port $arrival $mean [expr {$arrival - $mean}]]
}
dict for {port total} $sum {
  puts $file [format "Mean of %d released registers on %s: %.3f ns" [dict get $count $port] $port \
    [expr {$total / [dict get $count $port]}]]
}
close $file
puts [exec cat $::env(RESULTS_DIR)/7_7_clock_arrivals_$corner.txt]
