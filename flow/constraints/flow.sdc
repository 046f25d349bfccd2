# Chehalis-GZC flow constraints

# Time the functional clocks with scan_en left free
# The flow then repairs shift paths for hold as well.
set clk_period 7.352
set ring_period 50.0
source flow/constraints/clocks.sdc

# Hold scan_mode low in the flow
# scan_mode is static in both modes. Left free, it is timed as a 136 MHz input
# through the reset bypass into every flop's recovery check, a path that
# neither mode has, and placement repair spends itself on it.
set_case_analysis 0 [get_ports scan_mode]

source flow/constraints/ports.sdc

# Give scan_en the shift clock's period
# scan_en is constant in both modes and changes only between shift and
# capture, with the clocks at 50 ns. Timed at 136 MHz, its fanout to every
# clock gate's test enable misses once the tree puts the gates ahead of the
# registers. Six core periods stay inside one shift period, and the hold check
# stays on the launch edge.
set_multicycle_path -setup 6 -from [get_ports scan_en]
set_multicycle_path -hold 5 -from [get_ports scan_en]
