# Chehalis-GZC saturation ECO, new cells

source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_0_saturation_in.odb 7_0_saturation_in.sdc
source [file join [file dirname [info script]] saturation_common.tcl]
source $::env(SATURATION_CONES)
set block [ord::get_db_block]
set db [ord::get_db]

# Note the released cells, fill aside
set file [open $::env(RESULTS_DIR)/7_0_released_cells.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_fill* $master] && ![string match sg13g2_decap* $master]} {
    puts $file [$inst getName]
  }
}
close $file
set released [read_released]
puts "Released cells: [dict size $released]"

# Create a net under a name that is still free
proc new_net {block name} {
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 952 "Net $name exists already."
  }
  return [odb::dbNet_create $block $name]
}

proc new_inst {block master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 953 "No master $master_name."
  }
  if {[$block findInst $name] ne "NULL"} {
    utl::error FLW 954 "Instance $name exists already."
  }
  return [odb::dbInst_create $block $master $name]
}

# Create the new registers as scan flops
# They keep the patched synthesis's register names, so that the equivalence
# checks pair them directly.
set register_net {}
foreach item $new_registers {
  lassign $item name master q_name
  if {![regsub {^sg13g2_dfrbpq_} $master {sg13g2_sdfrbpq_} scan_master]} {
    utl::error FLW 955 "Register $name is a $master, which has no scan twin here."
  }
  set inst [new_inst $block $scan_master [db_name $name]]
  set net [new_net $block [db_name $q_name]]
  [$inst findITerm Q] connect $net
  dict set register_net $name $net
  puts "Added register $name ($scan_master)"
}

# Create the cone cells
set cell_net {}
foreach item $cone_cells {
  lassign $item name master output
  set base [string trim $name "_"]
  set inst [new_inst $block $master sat_$base]
  set net [new_net $block sat_net_$base]
  [$inst findITerm $output] connect $net
  dict set cell_net $name $net
}
puts "Added [llength $cone_cells] logic cells"

# Find the net that a cone input reads
proc source_net {block kind value} {
  switch $kind {
    register {
      set inst [$block findInst [db_name $value]]
      if {$inst eq "NULL"} {
        utl::error FLW 956 "No released register $value."
      }
      set net [[$inst findITerm Q] getNet]
    }
    new {
      set net [dict get $::register_net $value]
    }
    cell {
      set net [dict get $::cell_net $value]
    }
    port {
      set net [[$block findBTerm $value] getNet]
    }
    default {
      utl::error FLW 957 "A cone reads $kind $value, which the ECO cannot connect."
    }
  }
  if {$net eq "NULL"} {
    utl::error FLW 958 "The $kind $value drives no net."
  }
  return $net
}

# Connect the cones and the new registers' data inputs
foreach item $cone_cells {
  lassign $item name master output inputs
  set inst [$block findInst sat_[string trim $name "_"]]
  foreach {pin source} $inputs {
    [$inst findITerm $pin] connect [source_net $block {*}$source]
  }
}
foreach item $new_registers {
  lassign $item name master q_name data
  [[$block findInst [db_name $name]] findITerm D] connect [source_net $block {*}$data]
}

# Load the new status bits into the ring's shift register
# Each of these stages loaded zero and now loads its mirror bit. Its released
# gate (shift when ring_load is low) stays, and an AND-OR cell adds the load
# of the mirror bit, so no released cell is removed.
foreach bit {51 52 53 54} {
  set stage [$block findInst [db_name "u_ring.shift_reg\[$bit\]\$_DFF_PN0_"]]
  set next [$block findInst [db_name "u_ring.shift_reg\[[expr {$bit + 1}]\]\$_DFF_PN0_"]]
  set old_net [[$stage findITerm D] getNet]
  set gate [[net_driver $old_net] getInst]
  if {[[$gate getMaster] getName] ne "sg13g2_nor2b_1" || [[$gate findITerm B_N] getNet] ne [[$next findITerm Q] getNet]} {
    utl::error FLW 959 "Shift stage $bit is not loaded by a nor2b of the next stage."
  }
  set mirror [$block findInst [db_name "u_ring.status_mirror\[$bit\]\$_DFFE_PN0P_"]]
  set load [new_inst $block sg13g2_a21o_1 sat_ring_load_$bit]
  set net [new_net $block sat_ring_load_net_$bit]
  [$load findITerm A1] connect [[$gate findITerm A] getNet]
  [$load findITerm A2] connect [[$mirror findITerm Q] getNet]
  [$load findITerm B1] connect $old_net
  [$load findITerm X] connect $net
  [$stage findITerm D] disconnect
  [$stage findITerm D] connect $net
  puts "Shift stage $bit now loads status_mirror\[$bit\]"
}

# Put registers of a gated group beside the group
# A register behind a clock gate of the patched netlist belongs with the
# released registers of that gate, such as the published flags beside the
# frame count.
set fixed {}
foreach item $new_registers {
  lassign $item name master q_name data reset clock_siblings
  if {[llength $clock_siblings] > 64} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach sibling $clock_siblings {
    lassign [[$block findInst [db_name $sibling]] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set inst [$block findInst [db_name $name]]
  $inst setLocation [expr {$sum_x / [llength $clock_siblings]}] [expr {$sum_y / [llength $clock_siblings]}]
  $inst setPlacementStatus PLACED
  dict set fixed [db_name $name] 1
}

# Put every other new cell at the mean of the cells it connects to
# Clock, reset and scan pins are connected later and are left out here.
set added [new_cells $block $released]
foreach round {1 2 3 4} {
  foreach inst $added {
    if {[dict exists $fixed [$inst getName]]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        set other_name [$other_inst getName]
        if {$other_inst eq $inst || ($round == 1 && ![dict exists $released $other_name] && ![dict exists $fixed $other_name])} {
          continue
        }
        if {[$other isOutputSignal] || [$iterm isOutputSignal]} {
          lassign [$other_inst getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    utl::error FLW 960 "New cell [$inst getName] has no placed neighbour."
  }
}
puts "Added [llength $added] cells in all"

orfs_write_db $::env(RESULTS_DIR)/7_1_saturation_add.odb
orfs_write_sdc $::env(RESULTS_DIR)/7_1_saturation_add.sdc
