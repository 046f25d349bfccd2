# Chehalis-GZC global routing preparation

# Reserve room on the lower metals
# Metal2 carries most pin access, so it is derated hardest. These are set
# only at global routing, because the placer inflates cells by them too.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Place a diode beside an instance pin
proc place_diode {net x y} {
  set block [ord::get_db_block]
  set name sram_diode_$::diode_count
  incr ::diode_count
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

# Protect the SRAM inputs from antenna charge
# The SRAM's abstract has no antenna values, so the router's own repair never
# sees the gates behind its inputs. A diode goes just outside the pin-edge
# halo below each driven input. Nets from tie cells are short and skipped, and
# the outputs get none, because their load is at the SRAM's capacitance limit.
set ::diode_count 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(($::env(MACRO_PIN_HALO) + 2) * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set tied 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {$tied} {
        continue
      }
      set pin_box [$iterm getBBox]
      if {[$pin_box yCenter] < ([$macro_box yMin] + [$macro_box yMax]) / 2} {
        set y [expr {[$macro_box yMin] - $halo}]
      } else {
        set y [expr {[$macro_box yMax] + $halo}]
      }
      place_diode $net [$pin_box xCenter] $y
    }
  }
}
puts "Placed $::diode_count diodes at SRAM pins"

# Legalize the diodes and connect their supplies
global_connect
detailed_placement
check_placement -verbose

# Clock nets on a layer range of their own, where a variant gives one
if {[info exists ::env(CLOCK_ROUTING_LAYERS)] && $::env(CLOCK_ROUTING_LAYERS) ne ""} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_ROUTING_LAYERS)
  puts "Clock nets route on $::env(CLOCK_ROUTING_LAYERS)"
}
