# Chehalis-GZC functional mode

set clk_period 7.352
set ring_period 50.0
source flow/constraints/clocks.sdc

# Hold scan off
# Functional mode has both scan controls low.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source flow/constraints/ports.sdc
