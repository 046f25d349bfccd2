# Chehalis-GZC netlist, SPEF and SDC read-back

set design chehalis_gzc
set folder $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set spef_file [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : "$folder/${design}_$corner.spef"}]
source flow/views_corners.tcl
set failures 0

proc check {name passed detail} {
  global failures
  puts "readback_sta: $name: [expr {$passed ? "ok" : "FAIL"}], $detail"
  flush stdout
  if {!$passed} {
    incr failures
  }
}

# Read the corner's libraries and the block
foreach library [dict get $libraries $corner] {
  read_liberty $library
}
read_verilog $folder/$design.v
link_design $design
read_spef $spef_file

# Time the ports alone for the comparison with the timing model
if {[info exists ::env(VIEWS_PORTS)]} {
  source flow/views_ports.tcl
  read_port_constraints $folder/${design}_$mode.sdc
  set timed [write_port_slacks $::env(VIEWS_PORTS)]
  puts "readback_sta: $timed ports of the flat block timed at the $corner corner, in $::env(VIEWS_PORTS)"
  exit 0
}

read_sdc $folder/${design}_$mode.sdc
puts "readback_sta: $mode mode at the $corner corner, $spef_file"

# Check that every wired net has parasitics
# The tree's dummy loads drive no net, so they have nothing to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set missing {}
foreach line [lrange [split $report \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $object]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend missing $name
  }
}
check parasitics [expr {[regexp {Found \d+ unannotated drivers} $report] && [llength $missing] == 0}] \
  "[llength $missing] drivers with loads but no parasitics[expr {[llength $missing] ? ", first [lrange $missing 0 2]" : ""}]"

# Check that every register and endpoint is constrained
# The resets have no input delay, only a bound on their assertion paths.
sta::redirect_string_begin
check_setup -verbose -no_clock -unconstrained_endpoints -multiple_clock -loops -generated_clocks
set report [string trim [sta::redirect_string_end]]
check constraints [expr {$report eq ""}] [expr {$report eq "" ? "check_setup is clean" : [lindex [split $report \n] 0]}]

# Compare the worst slacks with sign-off's
set tolerance $::env(VIEWS_SLACK_TOLERANCE)
set signoff_file $::env(VIEWS_SIGNOFF)/report.json
if {![file exists $signoff_file]} {
  check "sign-off figures" 0 "cannot read $signoff_file"
} else {
  set channel [open $signoff_file]
  set text [read $channel]
  close $channel
  foreach {side check_name} {max setup min hold} {
    set key ${check_name}_slack_${mode}_[dict get $signoff_corners $corner]_ns
    set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    if {![regexp "\"$key\": (\[-0-9.eE+\]+)" $text -> reference]} {
      check "$check_name slack" 0 [format "%.4f ns here, no %s in %s" $slack $key $signoff_file]
      continue
    }
    set difference [expr {$slack - $reference}]
    check "$check_name slack" [expr {abs($difference) <= $tolerance}] \
      [format "%.4f ns here, %.4f ns at sign-off, %+.4f ns apart (at most %.3f)" $slack $reference $difference $tolerance]
  }
}

report_checks -path_delay max -format full_clock_expanded -digits 4 > $::env(VIEWS_REPORT).setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 4 > $::env(VIEWS_REPORT).hold.rpt

if {$failures} {
  puts "readback_sta: FAIL, $failures checks failed"
  exit 1
}
puts "readback_sta: PASS"
exit 0
