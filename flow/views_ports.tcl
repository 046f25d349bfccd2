# Chehalis-GZC port timing

# Read a mode's constraints without port drivers, loads or reference pins
# The timing model is written without drivers and loads, and the block's
# register pins do not exist beside a model, so both sides count from the clock port.
proc read_port_constraints {file} {
  global bounded_ports
  set bounded_ports {}
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  foreach line $lines {
    if {[regexp {^\s*(#.*)?$} $line] || [regexp {^(set_driving_cell|set_load) } $line]} {
      continue
    }
    regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
    if {[regexp {^set_max_delay .*-from \[get_ports \{?([^\]\}]*)\}?\]} $line -> ports]} {
      lappend bounded_ports {*}$ports
    }
    uplevel #0 $line
  }
}

# Write the worst setup and hold slack of every port's paths
# Ports whose paths are bounded by set_max_delay alone are marked, because a
# timing model has no such exception and times them against the clock.
proc write_port_slacks {file} {
  global bounded_ports
  set channel [open $file w]
  set timed 0
  foreach port [lsort [lmap object [get_ports *] { get_full_name $object }]] {
    set object [get_ports $port]
    if {[sta::is_clock [sta::get_port_pin $object]]} {
      continue
    }
    set direction [get_property $object direction]
    set side_words {}
    foreach side {max min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from $object -path_delay $side -group_path_count 1]
      } else {
        set ends [find_timing_paths -to $object -path_delay $side -group_path_count 1]
      }
      lappend side_words [expr {[llength $ends] ? [format %.4f [get_property [lindex $ends 0] slack]] : "none"}]
    }
    lappend side_words [expr {[lsearch -exact $bounded_ports $port] >= 0 ? "bounded" : "clocked"}]
    puts $channel [join [concat [list $port $direction] $side_words] \t]
    incr timed
  }
  close $channel
  return $timed
}
