# Chehalis-GZC flow constraints

# Time the functional clocks with scan_mode and scan_en left free
# The flow then repairs shift paths for hold as well.
set clk_period 7.352
set ring_period 50.0
source flow/constraints/clocks.sdc
source flow/constraints/ports.sdc
