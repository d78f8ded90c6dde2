# Hooghly-DBF scan shift mode

# Clocks
# The tester drives both clock pins at 20 MHz.
create_clock -name beam_clk -period 50.0 [get_ports beam_clk]
create_clock -name fabric_clk -period 50.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 1.5 [get_clocks {beam_clk fabric_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {beam_clk fabric_clk}]

# Test inputs
# Shift through the chains: both resets come straight from their pins, every
# flop takes its scan input and every clock gate is held open.
# Take the beam reset straight from its pin
set_case_analysis 1 [get_ports scan_mode]
# Select the scan inputs and open the clock gates
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] dbf_common.sdc]

# Scan ports
# Chains 0 to 6 are clocked by beam_clk and chain 7 by fabric_clk. The tester
# takes a fifth of the shift period on each side.
set beam_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set beam_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$beam_reference -max 10.0 $beam_scan_in
set_input_delay {*}$beam_reference -min 0.0 $beam_scan_in
set_input_delay {*}$fabric_reference -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_reference -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$beam_reference -max 10.0 $beam_scan_out
set_output_delay {*}$beam_reference -min 0.0 $beam_scan_out
set_output_delay {*}$fabric_reference -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_reference -min 0.0 [get_ports {scan_out[7]}]
