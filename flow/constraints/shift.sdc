# Chehalis-GZC scan shift mode

# Both clocks run at 20 MHz in shift
set clk_period 50.0
set ring_period 50.0
source flow/constraints/clocks.sdc

# Hold scan on
# Shift mode has scan_mode and scan_en high for its whole duration.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source flow/constraints/ports.sdc
