# Chehalis-GZC clock derate cost at global routing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# Take the 20 worst clk endpoints with the derates of the SDC
set paths [lrange [find_timing_paths -path_delay max -path_group clk -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] 0 19]
set derated [lmap path $paths {list [get_full_name [get_property $path endpoint]] [get_property $path slack]}]

# Time them again with the clock paths not derated
set_timing_derate -early -cell_delay 1.0 -clock
set_timing_derate -late -cell_delay 1.0 -clock
set_timing_derate -early -net_delay 1.0 -clock
set_timing_derate -late -net_delay 1.0 -clock
set gains {}
puts [format "%-64s %8s %8s" endpoint "slack" "gain"]
foreach item $derated {
  lassign $item endpoint slack
  set gain [expr {[get_property [find_timing_paths -to $endpoint -path_delay max] slack] - $slack}]
  lappend gains $gain
  puts [format "%-64s %8.3f %8.3f" $endpoint $slack $gain]
}
set sorted [lsort -real $gains]
puts [format "Clock derate cost on the 20 worst clk endpoints: %.3f to %.3f ns, median %.3f ns" \
  [lindex $sorted 0] [lindex $sorted end] [expr {([lindex $sorted 9] + [lindex $sorted 10]) / 2.0}]]
