# Chehalis-GZC synthesis

yosys -import

# Gate enabled registers ahead of flop mapping
# The stock script maps enables into muxes inside dfflibmap, so the clock
# gates are inferred just before it. clockgate ties the test enable low, and
# every gate's test enable is then joined to scan_en.
rename dfflibmap stock_dfflibmap
proc dfflibmap {args} {
  set gate $::env(CLOCK_GATE_CELL)
  clockgate -pos $gate GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
  foreach cell [tee -q -s result.string select -list t:$gate] {
    lassign [split $cell /] module name
    yosys cd $module
    yosys connect -port $name SCE scan_en
    yosys cd ..
  }
  stock_dfflibmap {*}$args
}

# Run the stock script
source $::env(SCRIPTS_DIR)/synth.tcl
