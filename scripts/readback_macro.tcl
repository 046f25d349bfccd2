# Chehalis-GZC LEF and Liberty read-back

set design chehalis_gzc
set folder $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set lef_file [expr {[info exists ::env(VIEWS_LEF)] ? $::env(VIEWS_LEF) : "$folder/$design.lef"}]
set lib_file [expr {[info exists ::env(VIEWS_LIB)] ? $::env(VIEWS_LIB) : "$folder/${design}_$corner.lib"}]
set work $::env(VIEWS_WORK)
set tolerance $::env(VIEWS_MODEL_TOLERANCE)
source flow/views_ports.tcl
set failures 0

proc check {name passed detail} {
  global failures
  puts "readback_macro: $name: [expr {$passed ? "ok" : "FAIL"}], $detail"
  flush stdout
  if {!$passed} {
    incr failures
  }
}

# Read the kit and the block's abstract and model
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $lef_file
read_liberty $lib_file
puts "readback_macro: $lef_file and $lib_file at the $corner corner"

# Compare the LEF pins with the Liberty pins
set master [[ord::get_db] findMaster $design]
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
set lib_pins {}
foreach pin [get_lib_pins -quiet */$design/*] {
  if {[$pin is_bus]} {
    continue
  }
  dict set lib_pins [get_name $pin] [get_property $pin direction]
}
set differ {}
foreach name [lsort -unique [concat [dict keys $lef_pins] [dict keys $lib_pins]]] {
  set lef_side [expr {[dict exists $lef_pins $name] ? [dict get $lef_pins $name] : "missing"}]
  set lib_side [expr {[dict exists $lib_pins $name] ? [dict get $lib_pins $name] : "missing"}]
  if {$lef_side ne $lib_side} {
    lappend differ "$name (LEF $lef_side, Liberty $lib_side)"
  }
}
check "pins" [expr {[dict size $lef_pins] > 0 && $differ eq ""}] \
  "[dict size $lef_pins] LEF and [dict size $lib_pins] Liberty signal pins[expr {[llength $differ] ? ", differ: [lrange $differ 0 3]" : ""}]"

# Write a top that holds the block alone
# Every block pin goes straight to a top port of the same name.
set buses {}
foreach name [dict keys $lef_pins] {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict set buses $base [expr {max($bit, [expr {[dict exists $buses $base] ? [dict get $buses $base] : 0}])}]
  } else {
    dict set buses $name -1
  }
}
set declarations {}
set connections {}
dict for {base high} $buses {
  set name [expr {$high < 0 ? $base : "$base\[0\]"}]
  set direction [dict get $lef_pins $name]
  lappend declarations "  $direction [expr {$high < 0 ? "" : "\[$high:0\] "}]$base;"
  lappend connections "    .$base\($base\)"
}
file mkdir $work
set channel [open $work/views_top.v w]
puts $channel "module views_top ([join [dict keys $buses] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $design u_block (\n[join $connections ",\n"]\n  );"
puts $channel "endmodule"
close $channel
read_verilog $work/views_top.v
link_design views_top

# Place the block in a test floorplan
# The die leaves a 50 um margin around the block.
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
initialize_floorplan -die_area [list 0 0 [expr {$width + 100}] [expr {$height + 100}]] \
  -core_area [list 10 10 [expr {$width + 90}] [expr {$height + 90}]] -site CoreSite
make_tracks
place_macro -macro_name u_block -location {50 50} -orientation R0
set block_inst [[ord::get_db_block] findInst u_block]
set box [$block_inst getBBox]
set placed [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
  [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
check "placement" [expr {[$block_inst isPlaced] && abs([lindex $placed 2] - [lindex $placed 0] - $width) < 0.001}] \
  "u_block at [join $placed { }] um, LEF SIZE $width BY $height"

# Time the block's ports against the model
read_port_constraints $folder/${design}_func.sdc
set timed [write_port_slacks $work/ports_model_$corner.tsv]
report_checks -through [get_pins u_block/evt0_valid] -path_delay min_max -format full_clock_expanded -digits 4 \
  > $work/ports_model_$corner.rpt
report_checks -through [get_pins u_block/res_tvalid] -path_delay min_max -format full_clock_expanded -digits 4 \
  >> $work/ports_model_$corner.rpt
puts "readback_macro: $timed ports timed through u_block"

# Compare with the flat block's port timing
proc read_slacks {file} {
  set slacks {}
  set channel [open $file]
  foreach line [split [string trim [read $channel]] \n] {
    lassign [split $line \t] port direction setup hold bound
    if {$bound eq "bounded"} {
      set setup bounded
    }
    dict set slacks $port [list $setup $hold]
  }
  close $channel
  return $slacks
}
set flat_file $::env(VIEWS_FLAT)
if {![file exists $flat_file]} {
  check "model against flat" 0 "cannot read $flat_file"
} else {
  set flat [read_slacks $flat_file]
  set model [read_slacks $work/ports_model_$corner.tsv]
  set worst {setup 0.0 hold 0.0}
  set where {setup - hold -}
  set unmatched {}
  set bounded {}
  dict for {port pair} $flat {
    if {![dict exists $model $port]} {
      lappend unmatched $port
      continue
    }
    foreach kind {setup hold} flat_slack $pair model_slack [dict get $model $port] {
      if {$flat_slack eq "bounded"} {
        lappend bounded $port
      } elseif {($flat_slack eq "none") != ($model_slack eq "none")} {
        lappend unmatched "$port $kind"
      } elseif {$flat_slack ne "none" && abs($model_slack - $flat_slack) > abs([dict get $worst $kind])} {
        dict set worst $kind [expr {$model_slack - $flat_slack}]
        dict set where $kind $port
      }
    }
  }
  check "ports timed alike" [expr {$unmatched eq ""}] \
    "[dict size $flat] ports[expr {[llength $unmatched] ? ", timed on one side only: [lrange $unmatched 0 3]" : ""}]"
  foreach kind {setup hold} {
    set difference [dict get $worst $kind]
    check "$kind against flat" [expr {abs($difference) <= $tolerance}] \
      [format "model minus flat at most %+.4f ns (%s), tolerance %.3f" $difference [dict get $where $kind] $tolerance]
  }
  if {[llength $bounded]} {
    puts "readback_macro: setup not compared at [join $bounded {, }], which only set_max_delay bounds"
  }
}

if {$failures} {
  puts "readback_macro: FAIL, $failures checks failed"
  exit 1
}
puts "readback_macro: PASS"
exit 0
