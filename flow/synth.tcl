# Synthesis with inferred clock gates

# Gate enabled registers ahead of flop mapping
# The test enable is tied low here and joined to scan_en when scan is inserted.
yosys -import
rename dfflibmap stock_dfflibmap
proc dfflibmap {args} {
  clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
  stock_dfflibmap {*}$args
}

# Run the stock script
source $::env(SCRIPTS_DIR)/synth.tcl
