# Chehalis-GZC saturation ECO, scan stitching of the new flops

source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_2_saturation_place.odb 7_2_saturation_place.sdc
source [file join [file dirname [info script]] saturation_common.tcl]
source $::env(SATURATION_CONES)
set block [ord::get_db_block]
set released [read_released]

# Find the flop or port that feeds a scan input, through buffers
proc scan_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return [list flop [$inst getName]]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [llength [$inst getITerms]] > 4} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Trace the released chains from their scan_in ports
set next_of {}
set first_of {}
foreach inst [$block getInsts] {
  set scd [$inst findITerm SCD]
  if {$scd eq "NULL" || [$scd getNet] eq "NULL"} {
    continue
  }
  set source [scan_source [$scd getNet]]
  if {$source eq ""} {
    utl::error FLW 961 "The scan input of [$inst getName] comes from no flop or port."
  }
  lassign $source kind source_name
  if {$kind eq "port"} {
    dict set first_of $source_name $inst
  } else {
    dict set next_of $source_name $inst
  }
}
set chain_of {}
set chains {}
for {set index 0} {[dict exists $first_of "scan_in\[$index\]"]} {incr index} {
  set chain {}
  set inst [dict get $first_of "scan_in\[$index\]"]
  while {1} {
    lappend chain $inst
    dict set chain_of [$inst getName] $index
    if {![dict exists $next_of [$inst getName]]} {
      break
    }
    set inst [dict get $next_of [$inst getName]]
  }
  set port [clock_port [[[lindex $chain 0] findITerm CLK] getNet]]
  lappend chains [list $port [llength $chain]]
  puts "Chain $index: [llength $chain] flops on $port"
}
if {[llength $chains] == 0} {
  utl::error FLW 962 "No scan chain found."
}

# Put each new flop ahead of the nearest released flop of its clock's chains
set added {}
foreach item $new_registers {
  lassign $item name master q_name data reset clock_siblings
  set inst [$block findInst [db_name $name]]
  set sibling [$block findInst [db_name [lindex $clock_siblings 0]]]
  set port [clock_port [[$sibling findITerm CLK] getNet]]
  set candidates {}
  dict for {flop_name index} $chain_of {
    if {[lindex $chains $index 0] eq $port && [dict exists $released $flop_name]} {
      lappend candidates [$block findInst $flop_name]
    }
  }
  lassign [$inst getLocation] x y
  set successor [nearest_of $candidates $x $y]
  set index [dict get $chain_of [$successor getName]]
  set scd [$successor findITerm SCD]
  set previous [$scd getNet]
  $scd disconnect
  $scd connect [[$inst findITerm Q] getNet]
  [$inst findITerm SCD] connect $previous
  dict incr added $index
  lassign [$successor getLocation] successor_x successor_y
  puts [format "Stitched %s into chain %d ahead of %s, %.1f um away" $name $index [$successor getName] \
    [ord::dbu_to_microns [expr {abs($x - $successor_x) + abs($y - $successor_y)}]]]
}

# Write the chain lengths for the scan shift check
set file [open $::env(RESULTS_DIR)/7_3_scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain port length
  set extra [expr {[dict exists $added $index] ? [dict get $added $index] : 0}]
  puts $file "$index $port [expr {$length + $extra}]"
  puts "Chain $index: $length released flops and $extra new"
  incr index
}
close $file

orfs_write_db $::env(RESULTS_DIR)/7_3_saturation_scan.odb
orfs_write_sdc $::env(RESULTS_DIR)/7_3_saturation_scan.sdc
