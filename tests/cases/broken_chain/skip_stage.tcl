# Scan chain with a skipped stage

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# Find the scan pin that a net feeds, through any buffers or delay cells on
# the way, since a routed design has hold delay cells on its scan paths
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && ([string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master])} {
      set found [scan_load [[$inst findITerm X] getNet]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}

# Walk chain 3 to its 700th flop
set net [[$block findBTerm "scan_in\[3\]"] getNet]
for {set position 0} {$position < 700} {incr position} {
  set scan_data [scan_load $net]
  if {$scan_data eq "NULL"} {
    utl::error FLW 931 "Chain 3 ends after $position flops."
  }
  set flop [$scan_data getInst]
  set net [[$flop findITerm Q] getNet]
}

# Feed the next flop from this flop's scan input, so the chain loses a stage
set next [scan_load $net]
if {$next eq "NULL"} {
  utl::error FLW 932 "No flop follows [$flop getName] on chain 3."
}
set skip_net [$scan_data getNet]
$next disconnect
$next connect $skip_net
puts "Chain 3: [[$next getInst] getName] now takes [$skip_net getName] and skips [$flop getName]"
file mkdir [file dirname $::env(BAD_ODB)]
write_db $::env(BAD_ODB)
