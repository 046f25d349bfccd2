# Chehalis-GZC interfaces

set core_inputs [get_ports {evt*_valid evt*_data[*] dsc*_ready res_tready}]
set core_outputs [get_ports {evt*_ready dsc*_valid dsc*_data[*] res_tvalid res_tdata[*] res_tlast res_tuser}]
set ring_inputs [get_ports {ring_sdi ring_load}]
set ring_outputs [get_ports ring_sdo]
set core_scan_inputs [get_ports {scan_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set ring_scan_inputs [get_ports {scan_in[7]}]
set ring_scan_outputs [get_ports {scan_out[7]}]
set reset_inputs [get_ports {rst_n ring_rst_n}]

# Drive inputs and load outputs
# Neighbouring blocks launch from a 4x buffer and each output sees about 10 fF
# of wire and input pins at its receiver.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [concat $core_inputs $ring_inputs $core_scan_inputs $ring_scan_inputs $reset_inputs]
set_load 0.010 [concat $core_outputs $ring_outputs $core_scan_outputs $ring_scan_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Event and descriptor lanes
set lane_inputs [get_ports {evt*_valid evt*_data[*] dsc*_ready}]
set lane_outputs [get_ports {evt*_ready dsc*_valid dsc*_data[*]}]
set_input_delay {*}$core_outside -max 2.9 $lane_inputs
set_input_delay {*}$core_outside -min 0.0 $lane_inputs
set_output_delay {*}$core_outside -max 2.9 $lane_outputs
set_output_delay {*}$core_outside -min 0.0 $lane_outputs

# Result stream
set result_inputs [get_ports res_tready]
set result_outputs [get_ports {res_tvalid res_tdata[*] res_tlast res_tuser}]
set_input_delay {*}$core_outside -max 3.7 $result_inputs
set_input_delay {*}$core_outside -min 0.0 $result_inputs
set_output_delay {*}$core_outside -max 3.7 $result_outputs
set_output_delay {*}$core_outside -min 0.0 $result_outputs

# Register ring
set_input_delay {*}$ring_outside -max 22.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 22.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# Scan ports
# The tester drives them 2 ns after its clock edge in every mode, so shift
# paths are timed and repaired for hold in the flow too.
set_input_delay {*}$core_outside -max 2.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 2.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 2.0 $ring_scan_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_scan_inputs
set_output_delay {*}$ring_outside -max 2.0 $ring_scan_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_scan_outputs

# Asynchronous resets
# Both resets assert at any time and are released through their own
# synchronizers, so only a bound of one core period on the assertion path is
# kept and the hold check is dropped.
set_max_delay -ignore_clock_latency 7.352 -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Ring and core crossings
# The two clocks are asynchronous. Every crossing passes a two-stage
# synchronizer or a handshake qualified by one, so each path is bounded by one
# core period and has no hold check.
set_max_delay -ignore_clock_latency 7.352 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 7.352 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
