# Chehalis-GZC scan chains

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock net back through gates and buffers to its port
proc clock_port {net} {
  if {[info exists ::clock_port_of($net)]} {
    return $::clock_port_of($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$port ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    foreach name {CLK A} {
      set input [$inst findITerm $name]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set port [clock_port [$input getNet]]
        break
      }
    }
  }
  set ::clock_port_of($net) $port
  return $port
}

# Sort the scan flops by clock
set flops(clk) {}
set flops(ring_clk) {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![info exists flops($port)]} {
    utl::error FLW 911 "Flop [$inst getName] is clocked from '$port', not from clk or ring_clk."
  }
  lappend flops($port) $inst
}
puts "Scan flops: [llength $flops(clk)] on clk, [llength $flops(ring_clk)] on ring_clk"

# Order flops along a serpentine through horizontal strips
# A strip is eight rows high, so neighbours in a chain stay close.
set strip [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
proc serpentine {insts strip} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / $strip}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Never end a chain on a synchronizer's first stage
proc last_not_first_stage {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *sync_stage1* [[lindex $chain $index] getName]]} {
      break
    }
  }
  set flop [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $flop]]
}

# Stitch one chain from its scan_in port to its scan_out port
proc stitch {block chain index} {
  set scan_en [[$block findBTerm scan_en] getNet]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_net_$index"]
    $scan_in connect $previous
  }
  set position 0
  foreach flop $chain {
    foreach {pin net} [list SCE $scan_en SCD $previous] {
      set iterm [$flop findITerm $pin]
      $iterm disconnect
      $iterm connect $net
    }
    set q [$flop findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${index}_$position"]
      $q connect $previous
    }
    incr position
  }

  # Free scan_out from its tie cell and drive it from the chain
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    if {[llength [$old getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$old getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old
      }
    }
  }
  $scan_out connect $previous
  puts "Chain $index: [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}

# Cut the core flops into seven chains and keep the ring flops in the eighth
set ordered [serpentine $flops(clk) $strip]
set count [llength $ordered]
for {set index 0} {$index < 7} {incr index} {
  set first [expr {$index * $count / 7}]
  set last [expr {($index + 1) * $count / 7 - 1}]
  stitch $block [last_not_first_stage [lrange $ordered $first $last]] $index
}
stitch $block [last_not_first_stage [serpentine $flops(ring_clk) $strip]] 7
