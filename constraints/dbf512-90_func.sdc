# Hooghly-DBF 512 at 90 MHz, functional mode
# The speed grade dbf512-90 differs from dbf512 in the beam clock and in the
# scan ports' budget (specification, part Speed grade dbf512-90, section
# Clocks and budgets).

# Clocks
create_clock -name beam_clk -period 11.11 [get_ports beam_clk]
create_clock -name fabric_clk -period 20.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.333 [get_clocks beam_clk]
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
# On the beam chains the tester takes a fifth of the functional period on
# each side, the share that it takes of the shift period: 2.2 ns of 11.11 ns.
# The fabric chain keeps the 10 ns of dbf512, since its clock is unchanged.
set beam_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set beam_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$beam_reference -max 2.2 $beam_scan_in
set_input_delay {*}$beam_reference -min 0.0 $beam_scan_in
set_input_delay {*}$fabric_reference -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_reference -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$beam_reference -max 2.2 $beam_scan_out
set_output_delay {*}$beam_reference -min 0.0 $beam_scan_out
set_output_delay {*}$fabric_reference -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_reference -min 0.0 [get_ports {scan_out[7]}]
