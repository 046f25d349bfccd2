# Chehalis-GZC tie cell sharing

# Share each tie cell among nearby loads
# Every register without a reset gets its own tie cell at the floorplan,
# about one cell in seven. A tie here serves up to eight loads within 25 um
# of it, the kit's fanout limit and a short Metal2 run.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_reach [expr {25 * $dbu}]
set tie_fanout 8

foreach {master_name pin_name} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set ties {}
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend ties [list $inst $net $x $y]
    dict lappend bins "[expr {$x / $tie_reach}],[expr {$y / $tie_reach}]" [expr {[llength $ties] - 1}]
  }
  set taken [lrepeat [llength $ties] 0]
  set before [llength $ties]
  set removed 0

  for {set index 0} {$index < [llength $ties]} {incr index} {
    if {[lindex $taken $index]} {
      continue
    }
    lset taken $index 1
    lassign [lindex $ties $index] keeper keeper_net x y
    set loads [expr {[llength [$keeper_net getITerms]] - 1}]
    set bin_x [expr {$x / $tie_reach}]
    set bin_y [expr {$y / $tie_reach}]
    foreach dx {0 1 -1} {
      foreach dy {0 1 -1} {
        set key "[expr {$bin_x + $dx}],[expr {$bin_y + $dy}]"
        if {![dict exists $bins $key]} {
          continue
        }
        foreach other [dict get $bins $key] {
          if {[lindex $taken $other]} {
            continue
          }
          lassign [lindex $ties $other] inst net other_x other_y
          set other_loads [lmap iterm [$net getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : $iterm}}]
          if {abs($other_x - $x) + abs($other_y - $y) > $tie_reach || $loads + [llength $other_loads] > $tie_fanout} {
            continue
          }
          foreach iterm $other_loads {
            $iterm disconnect
            $iterm connect $keeper_net
          }
          incr loads [llength $other_loads]
          lset taken $other 1
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $net
          incr removed
        }
      }
    }
  }
  puts "Tie sharing: $master_name $before cells, $removed removed, [expr {$before - $removed}] left"
}
