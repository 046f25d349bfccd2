# Chehalis-GZC saturation ECO, repair of the routed changes

source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_6_saturation_route.odb 7_6_saturation_route.sdc
source [file join [file dirname [info script]] saturation_common.tcl]
set block [ord::get_db_block]
set released [read_released]

# Time with the extracted wires of each corner
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/7_6_saturation_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/7_6_saturation_fast.spef
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# Note the cells so far and the nets on new cells
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set changed {}
foreach inst [new_cells $block $released] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set changed [$net getName] $net
    }
  }
}
remove_fillers

# Put the new loads of a net over its slew or capacitance limit behind a buffer
# A released net that gained a load, such as a write data bit that also
# drives its SRAM, gets back its released load, and a buffer beside its
# driver takes the new loads.
set violators {}
foreach check {-max_slew -max_capacitance} {
  sta::redirect_string_begin
  report_check_types $check -violators
  set report [sta::redirect_string_end]
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)$} $line -> name]} {
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 971 "Cannot read the violating pin $name."
      }
      dict set violators [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}
set buffered 0
dict for {name net} $violators {
  if {![dict exists $changed $name]} {
    utl::warn FLW 972 "Net $name is over a limit but carries no new pin."
    continue
  }
  set driver [net_driver $net]
  set moved {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $released [[$iterm getInst] getName]]} {
      lappend moved $iterm
    }
  }
  if {$driver eq "" || [llength $moved] == 0} {
    utl::warn FLW 973 "Net $name is over a limit with no new load to move."
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] sat_isolate_$buffered]
  set buffer_net [odb::dbNet_create $block sat_isolate_net_$buffered]
  lassign [[$driver getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffer_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $buffer_net
  }
  puts "Isolated [llength $moved] new loads of $name behind [$buffer getName]"
  incr buffered
}

# Delay data into the changed nets' register inputs that miss hold
# The endpoints are the data and scan inputs on nets that a new cell drives
# or loads. Each miss gets a delay cell at its pin, at most three rounds.
set hold_margin 0.03
set delayed 0
foreach round {1 2 3} {
  set misses {}
  dict for {name net} $changed {
    if {[$net isValid] == 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || $pin ni {D SCD} || ![[[$iterm getInst] getMaster] isSequential]} {
        continue
      }
      set sta_pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == $pin"]
      set slack [get_property $sta_pin slack_min]
      if {$slack < $hold_margin} {
        lappend misses [list $iterm $slack]
      }
    }
  }
  if {[llength $misses] == 0} {
    break
  }
  foreach item $misses {
    lassign $item iterm slack
    set inst [$iterm getInst]
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    lassign [$inst getLocation] x y
    insert_buffer -net [get_nets -of_objects [get_pins -of_objects [get_cells [$inst getName]] \
                                                -filter "name == [[$iterm getMTerm] getName]"]] \
      -load_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$iterm getMTerm] getName]"] \
      -buffer_cell sg13g2_dlygate4sd3_1 -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name sat_hold
    dict set changed [[$iterm getNet] getName] [$iterm getNet]
    puts [format "Round %d: delayed %s, hold slack %.4f ns" $round $pin_name $slack]
    incr delayed
  }
}
report_worst_slack -min -digits 4
puts "Fix: $buffered isolation buffers, $delayed delay cells"

# Legalize and route the fix's cells
set fixes {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend fixes $inst
  }
}
if {[llength $fixes] > 0} {
  legalize_new $block $before
  global_connect
  route_nets_of $block $fixes $::env(RESULTS_DIR)/7_8_routed_nets.txt
}

# Fill again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Count the ECO's cells by master
set masters {}
set added [new_cells $block $released]
foreach inst $added {
  dict incr masters [[$inst getMaster] getName]
}
set file [open $::env(RESULTS_DIR)/7_8_cells_added.txt w]
dict for {master count} $masters {
  puts $file "$master $count"
}
puts $file "total [llength $added]"
close $file
puts "ECO cells added: [llength $added]"

orfs_write_db $::env(RESULTS_DIR)/7_8_saturation_fix.odb
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
