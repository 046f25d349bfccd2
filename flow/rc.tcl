# Chehalis-GZC wire parasitics by corner

# Scale the fitted values to the sign-off corners
# The layer capacitances are a least-squares fit of the kit's nominal
# extraction against routed length on each layer, over the signal nets of run
# release. The platform's values put half the real capacitance on Metal5,
# where the long nets run. The sign-off timing takes 12% more capacitance at
# the slow corner and 12% less at the fast one, and 20 ohm for each cut of
# Via1 to Via4 (the technology LEF's value, where the platform has 2).
set layer_rc {
  Metal1 8.54576E-03 1e-10
  Metal2 2.53519E-03 1.25E-04
  Metal3 1.54329E-03 1.63E-04
  Metal4 6.31424E-04 1.46E-04
  Metal5 6.84051E-04 1.72E-04
}
set via_rc {Via1 20.0E-3 Via2 20.0E-3 Via3 20.0E-3 Via4 20.0E-3 TopVia1 0.4E-3 TopVia2 0.22E-3}
set cap_scale [dict create slow 1.12 fast 0.88]

foreach name $::env(CORNERS) {
  set scale [expr {[dict exists $cap_scale $name] ? [dict get $cap_scale $name] : 1.0}]
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -corner $name -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $scale}]
  }
  foreach {via resistance} $via_rc {
    set_layer_rc -corner $name -via $via -resistance $resistance
  }
  set_wire_rc -corner $name -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
  set_wire_rc -corner $name -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
}
