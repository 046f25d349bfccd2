# Chehalis-GZC clock tree report

# The arrival procedures of the port budgets
if {[info commands ::clock_arrival::measure] eq ""} {
  source /opt/signoff/sdc.tcl
}

# Arrival of a rising clock at a pin at the slow corner, in ns
proc tree_arrival {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return ""
  }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk slow]} {
    return ""
  }
  return [expr {[dict get $times clk slow] * 1e9}]
}

# Output pin name of an instance
proc tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return ""
}

# Report the clk tree by level, its register arrivals and its longest branch
proc report_clock_tree {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::worst_slack_cmd max

  # Walk the tree from the clock port
  # Every buffer, inverter and clock gate is a level. Each register pin keeps
  # the instance that drives it, and each instance its own driver.
  set parent [dict create]
  set level [dict create]
  set kind [dict create]
  set sink_driver [dict create]
  set macros 0
  set pending [list [list [[$block findBTerm clk] getNet] "" 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net driver depth
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock]} {
        incr macros
        continue
      }
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        set type buffer
      } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
        set type gate
      } else {
        dict set sink_driver [$inst getName]/[[$iterm getMTerm] getName] $driver
        continue
      }
      set name [$inst getName]
      if {$type eq "gate" && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      dict set parent $name $driver
      dict set level $name [expr {$depth + 1}]
      dict set kind $name $type
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [list [$out getNet] $name [expr {$depth + 1}]]
        }
      }
    }
  }

  # Mark what each instance leads to
  set below_gate [dict create]
  set leads [dict create]
  dict for {pin driver} $sink_driver {
    set gated 0
    set node $driver
    while {$node ne ""} {
      if {[dict get $kind $node] eq "gate"} {
        set gated 1
        break
      }
      set node [dict get $parent $node]
    }
    if {!$gated} {
      set node $driver
      while {$node ne ""} {
        dict set leads $node registers 1
        set node [dict get $parent $node]
      }
    }
  }
  dict for {name type} $kind {
    if {$type ne "gate"} {
      continue
    }
    set node [dict get $parent $name]
    while {$node ne ""} {
      dict set leads $node gates 1
      set node [dict get $parent $node]
    }
  }
  dict for {name type} $kind {
    set node [dict get $parent $name]
    while {$node ne ""} {
      if {[dict get $kind $node] eq "gate"} {
        dict set below_gate $name 1
        break
      }
      set node [dict get $parent $node]
    }
  }

  # Classify the tree instances
  # shared: above both clock gates and ungated registers
  # gate branch: above clock gates only; register branch: ungated registers only
  set class [dict create]
  dict for {name type} $kind {
    if {$type eq "gate"} {
      set value gate
    } elseif {[dict exists $below_gate $name]} {
      set value behind
    } elseif {[dict exists $leads $name registers] && [dict exists $leads $name gates]} {
      set value shared
    } elseif {[dict exists $leads $name gates]} {
      set value gates
    } else {
      set value registers
    }
    dict set class $name $value
  }

  # Measure every register's arrival
  lassign [::clock_arrival::measure clk] clock_name pins means
  set arrival [dict create]
  dict for {pin corners} $pins {
    if {[dict exists $corners slow]} {
      set iterm [sta::sta_to_db_pin $pin]
      dict set arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [expr {[dict get $corners slow] * 1e9}]
    }
  }

  # Sum the arrivals of gated and ungated registers
  set groups [dict create all {} gated {} ungated {}]
  dict for {pin time} $arrival {
    if {![dict exists $sink_driver $pin]} {
      continue
    }
    set driver [dict get $sink_driver $pin]
    set group ungated
    if {$driver ne "" && ([dict get $class $driver] in {behind gate})} {
      set group gated
    }
    dict lappend groups all $time
    dict lappend groups $group $time
  }
  set buffers 0
  set gates 0
  set delays 0
  set register_delays 0
  dict for {name type} $kind {
    if {$type eq "gate"} {
      incr gates
      continue
    }
    incr buffers
    if {[string match delaybuf* $name]} {
      incr delays
      if {[dict get $class $name] eq "registers"} {
        incr register_delays
      }
    }
  }
  set depths [lmap driver [dict values $sink_driver] {expr {$driver eq "" ? 0 : [dict get $level $driver]}}]
  puts "Clock tree of clk: $buffers buffers ($delays delay buffers, $register_delays on the ungated register branch),\
    $gates clock gates, [tcl::mathfunc::max {*}$depths] levels, $macros SRAM clock pins"
  puts [format "%-10s %8s %8s %8s %8s" group registers mean min max]
  foreach group {all ungated gated} {
    set times [dict get $groups $group]
    if {![llength $times]} {
      continue
    }
    puts [format "%-10s %8d %8.3f %8.3f %8.3f" $group [llength $times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }

  # Count the cells and arrivals on each level
  set rows [dict create]
  dict for {name type} $kind {
    set depth [dict get $level $name]
    dict update rows $depth row {
      dict incr row [dict get $class $name]
      if {[string match delaybuf* $name]} {
        dict incr row delay
      }
      set output [tree_output [$block findInst $name]]
      if {$output ne ""} {
        set time [tree_arrival $output]
        if {$time ne ""} {
          dict lappend row times $time
        }
      }
    }
  }
  dict for {pin driver} $sink_driver {
    set depth [expr {$driver eq "" ? 0 : [dict get $level $driver]}]
    dict update rows $depth row {
      dict incr row sinks
    }
  }
  puts [format "%5s %7s %9s %9s %6s %7s %6s %7s %12s" level shared "gate br." "reg br." delay gates behind sinks "output (ns)"]
  foreach depth [lsort -integer [dict keys $rows]] {
    set row [dict get $rows $depth]
    set values {}
    foreach key {shared gates registers delay gate behind sinks} {
      lappend values [expr {[dict exists $row $key] ? [dict get $row $key] : 0}]
    }
    set mean ""
    if {[dict exists $row times]} {
      set times [dict get $row times]
      set mean [format "%.3f" [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    }
    puts [format "%5d %7d %9d %9d %6d %7d %6d %7d %12s" $depth {*}$values $mean]
  }

  # Report the port net
  set port [$block findBTerm clk]
  set port_box [$port getBBox]
  set port_loads {}
  foreach iterm [[$port getNet] getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {(abs($x - [$port_box xCenter]) + abs($y - [$port_box yCenter])) / double($dbu)}]
    set time [tree_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lappend port_loads [format "%s %.0f um %s ns" [[$iterm getInst] getName] $distance \
      [expr {$time eq "" ? "-" : [format %.3f $time]}]]
  }
  puts [format "Port clk at (%.0f, %.0f) um drives: %s" [expr {[$port_box xCenter] / double($dbu)}] \
    [expr {[$port_box yCenter] / double($dbu)}] [join $port_loads ", "]]

  # Time the clock gates and the registers behind each
  set behind [dict create]
  dict for {pin driver} $sink_driver {
    if {![dict exists $arrival $pin]} {
      continue
    }
    set node $driver
    while {$node ne "" && [dict get $kind $node] ne "gate"} {
      set node [dict get $parent $node]
    }
    if {$node ne ""} {
      dict lappend behind $node [dict get $arrival $pin]
    }
  }
  set gate_rows {}
  dict for {name times} $behind {
    set input [tree_arrival $name/CLK]
    set output [tree_arrival $name/GCLK]
    if {$input eq "" || $output eq ""} {
      continue
    }
    set nested 0
    set node [dict get $parent $name]
    while {$node ne ""} {
      if {[dict get $kind $node] eq "gate"} {
        incr nested
      }
      set node [dict get $parent $node]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend gate_rows [list $name $input [expr {$output - $input}] [llength $times] $mean [expr {$mean - $input}] $nested]
  }
  if {[llength $gate_rows]} {
    set inputs [lmap row $gate_rows {lindex $row 1}]
    set delays [lmap row $gate_rows {lindex $row 2}]
    puts [format "Clock gates with registers: %d, CLK arrival mean %.3f min %.3f max %.3f ns, gate delay mean %.3f ns" \
      [llength $gate_rows] [expr {[tcl::mathop::+ {*}$inputs] / [llength $inputs]}] \
      [tcl::mathfunc::min {*}$inputs] [tcl::mathfunc::max {*}$inputs] \
      [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]]
    puts "Gates with the longest insertion behind them:"
    puts [format "  %8s %8s %6s %9s %12s %6s  %s" "CLK (ns)" "gate" regs "regs (ns)" "behind (ns)" nested gate]
    set gate_rows [lsort -real -decreasing -index 5 $gate_rows]
    foreach row [lrange $gate_rows 0 9] {
      lassign $row name input delay count mean insertion nested
      puts [format "  %8.3f %8.3f %6d %9.3f %12.3f %6d  %s" $input $delay $count $mean $insertion $nested $name]
    }
  }

  # Trace the latest register and the latest ungated register back to the port
  set latest ""
  set latest_ungated ""
  dict for {pin time} $arrival {
    if {![dict exists $sink_driver $pin]} {
      continue
    }
    if {$latest eq "" || $time > [dict get $arrival $latest]} {
      set latest $pin
    }
    set driver [dict get $sink_driver $pin]
    if {$driver ne "" && [dict get $class $driver] ni {behind gate} && \
        ($latest_ungated eq "" || $time > [dict get $arrival $latest_ungated])} {
      set latest_ungated $pin
    }
  }
  # The gate with the longest insertion is traced to its CLK pin
  set traced [list $latest [dict get $sink_driver $latest] $latest_ungated [dict get $sink_driver $latest_ungated]]
  if {[llength $gate_rows]} {
    set gate [lindex $gate_rows 0 0]
    lappend traced $gate/CLK [dict get $parent $gate]
  }
  foreach {pin node} $traced {
    set time [expr {[dict exists $arrival $pin] ? [dict get $arrival $pin] : [tree_arrival $pin]}]
    puts [format "Path to %s (%.3f ns):" $pin $time]
    set chain {}
    while {$node ne ""} {
      set chain [linsert $chain 0 $node]
      set node [dict get $parent $node]
    }
    puts [format "  %5s %-16s %-10s %6s %9s %8s  %s" level cell class fanout "wire (um)" "out (ns)" instance]
    set previous ""
    foreach name $chain {
      set inst [$block findInst $name]
      set net [[$inst findITerm [lindex [split [tree_output $inst] /] end]] getNet]
      set loads 0
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      set span [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
      set time [tree_arrival [tree_output $inst]]
      puts [format "  %5d %-16s %-10s %6d %9.0f %8s  %s" [dict get $level $name] [[$inst getMaster] getName] \
        [dict get $class $name] $loads $span [expr {$time eq "" ? "-" : [format %.3f $time]}] $name]
    }
  }
}
