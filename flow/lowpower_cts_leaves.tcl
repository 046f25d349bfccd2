# Chehalis-GZC release 1.2 clock tree leaves

# Regroup leaf buffers under each parent
# The tree builder stops each gated tree at about four registers a leaf, half
# the kit's fanout limit of 8. Where every load of a buffer is a leaf buffer,
# its registers are regrouped by position into groups of up to 8, each leaf
# that is kept moves to its group's centre, and the others go.
proc leaf_registers {inst} {
  if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
    return ""
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[regexp {^sg13g2_(buf|inv|slgcp)} [[[$iterm getInst] getMaster] getName]]} {
      return ""
    }
    lappend registers $iterm
  }
  return $registers
}

# Split registers into a number of compact groups
# Each split cuts the longer side of the group's box, in proportion to the
# groups that each side gets.
proc bisect_registers {registers groups} {
  if {$groups <= 1} {
    return [list $registers]
  }
  set xs {}
  set ys {}
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set keyed {}
  foreach iterm $registers {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set low_groups [expr {$groups / 2}]
  set low_count [expr {int(round([llength $sorted] * double($low_groups) / $groups))}]
  return [concat [bisect_registers [lrange $sorted 0 [expr {$low_count - 1}]] $low_groups] \
    [bisect_registers [lrange $sorted $low_count end] [expr {$groups - $low_groups}]]]
}

proc regroup_clock_leaves {fanout_limit} {
  set block [ord::get_db_block]
  set plans {}
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_} [$inst getName]] || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set leaves {}
    set registers {}
    set fits 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set below [leaf_registers $load]
      if {![regexp {^clkbuf_} [$load getName]] || $below eq ""} {
        set fits 0
        break
      }
      lappend leaves $load
      lappend registers {*}$below
    }
    set groups [expr {int(ceil([llength $registers] / double($fanout_limit)))}]
    if {$fits && $groups < [llength $leaves]} {
      lappend plans [list $leaves $registers $groups]
    }
  }
  set removed 0
  foreach plan $plans {
    lassign $plan leaves registers groups
    set parts [bisect_registers $registers $groups]
    for {set group 0} {$group < $groups} {incr group} {
      set leaf [lindex $leaves $group]
      set leaf_net [[$leaf findITerm X] getNet]
      set members [lindex $parts $group]
      set sum_x 0
      set sum_y 0
      foreach iterm $members {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $leaf_net
      }
      $leaf setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    }
    foreach leaf [lrange $leaves $groups end] {
      set leaf_net [[$leaf findITerm X] getNet]
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $leaf_net
      incr removed
    }
  }
  puts "Regrouped clock leaves: [llength $plans] parents, $removed leaf buffers removed"
}

# Size each leaf buffer by its load
# A leaf that drives registers alone takes a 4x buffer, and an 8x one where
# its registers span more than the limit.
proc size_clock_leaves {span_limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set small [[ord::get_db] findMaster sg13g2_buf_4]
  set large [[ord::get_db] findMaster sg13g2_buf_8]
  set smaller 0
  set larger 0
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_} [$inst getName]] || [[$inst getMaster] getName] ni {sg13g2_buf_4 sg13g2_buf_8}} {
      continue
    }
    set registers [leaf_registers $inst]
    if {$registers eq ""} {
      continue
    }
    lassign [$inst getLocation] x0 y0
    set xs [list $x0]
    set ys [list $y0]
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span <= $span_limit && [$inst getMaster] ne $small} {
      $inst swapMaster $small
      incr smaller
    } elseif {$span > $span_limit && [$inst getMaster] ne $large} {
      $inst swapMaster $large
      incr larger
    }
  }
  puts "Sized clock leaves: $smaller leaf buffers take sg13g2_buf_4, $larger take sg13g2_buf_8"
}
