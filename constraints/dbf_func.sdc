# Hooghly-DBF functional mode

# Clocks
create_clock -name beam_clk -period 12.5 [get_ports beam_clk]
create_clock -name fabric_clk -period 20.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.375 [get_clocks beam_clk]
set_clock_uncertainty -setup 0.6 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {beam_clk fabric_clk}]

# Test inputs
# Hold scan off: the beam reset passes through its synchroniser, every flop
# takes its functional data and every clock gate follows its enable.
# Route the beam reset through reset_sync
set_case_analysis 0 [get_ports scan_mode]
# Select the functional data and gate enables
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] dbf_common.sdc]

# Scan ports
# The chains' ends keep the tester's budget of the shift mode, a fifth of the
# shift period on each side.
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
