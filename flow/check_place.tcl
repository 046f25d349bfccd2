# Chehalis-GZC placement checks

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
proc check {name passed detail} {
  if {$passed} {
    puts "check $name: ok $detail"
  } else {
    puts "check $name: FAIL $detail"
    lappend ::failures $name
  }
}

# Report slack at the slow corner
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end -digits 3

# Look for unconstrained endpoints, unclocked registers and loops
tee -quiet -variable text {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops}
set text [string trim $text]
check constrained [expr {$text eq ""}] [lindex [split $text \n] 0]

# Read every mode's constraints for names that match nothing
foreach sdc {flow/constraints/flow.sdc flow/constraints/func.sdc flow/constraints/shift.sdc} {
  tee -quiet -variable text "read_sdc $sdc"
  set misses [regexp -all -inline -line {^.*not found.*$} $text]
  check "names in [file tail $sdc]" [expr {[llength $misses] == 0}] [join $misses "; "]
}

# Hold each macro to a legal, fixed and unrotated place
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  check "macro $name placed" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
  check "macro $name orientation" [expr {[$inst getOrient] in {R0 MX}}] [$inst getOrient]
  check "macro $name in core" [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] ""
  check "macro $name on grid" [expr {$x % 5 == 0 && $y % 5 == 0}] "($x, $y)"
  foreach other $macros {
    set rect [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$rect xMax] && [$rect xMin] < [$box xMax] && [$box yMin] < [$rect yMax] && [$rect yMin] < [$box yMax]} {
      check "macro $name overlap" 0 [$other getName]
    }
  }
}
check "standard cell placement" [expr {![catch {check_placement -verbose} message]}] $message

# Every supply pin must be on a supply net that the grid reaches
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check "supply pins" [expr {[llength $loose] == 0}] "[llength $loose] unconnected [lrange $loose 0 4]"
foreach net {VDD VSS} {
  check "grid $net" [expr {![catch {check_power_grid -net $net} message]}] $message
}

if {[llength $failures] > 0} {
  puts "Placement checks failed: [join $failures {, }]"
  exit 1
}
puts "Placement checks passed"
