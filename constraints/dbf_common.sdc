# Hooghly-DBF constraints of every mode

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Design rules
set_max_transition 1.2 [current_design]

# On-chip variation
# The SRAMs have a typical view only, which every corner reads, so they take
# twice the cells' derate.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]

# Port drivers and loads
# Every port faces a register of a neighbouring block through that block's
# port buffer, so inputs are driven by a buf_4 and outputs drive one input
# pin over about 100 um of wire (20 fF). The clocks come from the parent's
# clock buffers.
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {beam_clk fabric_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
set_load 0.02 [all_outputs]

# Port budgets
# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set beam_reference [at_mean_arrival beam_clk]
set fabric_reference [at_mean_arrival fabric_clk]

# Beam input, west edge
set beam_inputs [get_ports {in_valid in_data[*] in_beam[*] in_swath in_segment[*]}]
set_input_delay {*}$beam_reference -max 4.5 $beam_inputs
set_input_delay {*}$beam_reference -min 0.0 $beam_inputs
set_output_delay {*}$beam_reference -max 4.5 [get_ports in_ready]
set_output_delay {*}$beam_reference -min 0.0 [get_ports in_ready]

# Corrected beams, east edge
set corrected_outputs [get_ports {cb_valid cb_data[*] cb_beam[*] cb_swath cb_segment[*] cb_last}]
set_input_delay {*}$beam_reference -max 6.0 [get_ports cb_ready]
set_input_delay {*}$beam_reference -min 0.0 [get_ports cb_ready]
set_output_delay {*}$beam_reference -max 6.0 $corrected_outputs
set_output_delay {*}$beam_reference -min 0.0 $corrected_outputs

# Detections, east edge
set detection_outputs [get_ports {det_valid det_data[*]}]
set_input_delay {*}$beam_reference -max 5.5 [get_ports det_ready]
set_input_delay {*}$beam_reference -min 0.0 [get_ports det_ready]
set_output_delay {*}$beam_reference -max 5.5 $detection_outputs
set_output_delay {*}$beam_reference -min 0.0 $detection_outputs

# AHB-Lite slave, south edge
# HRESETn is released synchronously to fabric_clk, so it takes the bus input
# budget and is checked for recovery and removal at every fabric register.
set bus_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*] fabric_rst_n}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric_reference -max 9.0 $bus_inputs
set_input_delay {*}$fabric_reference -min 0.0 $bus_inputs
set_output_delay {*}$fabric_reference -max 8.0 $bus_outputs
set_output_delay {*}$fabric_reference -min 0.0 $bus_outputs

# Instance paths
# The layout is flat and joins the levels of a name with a dot. Synthesis
# keeps the units as modules and sets hierarchy_divider to a slash.
set name_divider [expr {[info exists ::hierarchy_divider] ? $::hierarchy_divider : "."}]
set config_into_beam [get_pins [list \
    u_cdc${name_divider}u_config_request_sync${name_divider}stage1*/D \
    u_cdc${name_divider}config_set*/D]]
set config_into_fabric [get_pins [list \
    u_cdc${name_divider}u_config_ack_sync${name_divider}stage1*/D \
    u_cdc${name_divider}u_config_need_sync${name_divider}stage1*/D]]
set status_into_fabric [get_pins [list \
    u_cdc${name_divider}u_status_request_sync${name_divider}stage1*/D \
    u_cdc${name_divider}count_*/D]]
set status_into_beam [get_pins [list \
    u_cdc${name_divider}u_status_ack_sync${name_divider}stage1*/D]]

# Beam reset
# beam_rst_n is asynchronous and is released through reset_sync, or in scan
# mode straight to the beam domain's flops.
# Bound the pin to every flop it resets to 10 ns
set_max_delay 10.0 -ignore_clock_latency -from [get_ports beam_rst_n]
# Check no removal, since the release is synchronised
set_false_path -hold -from [get_ports beam_rst_n]

# Configuration crossing, fabric to beam
# The request, the acknowledge and the beam domain's need level each enter a
# two-flop synchroniser. The held set is captured at least two beam edges
# after the synchronised request rises, so a bound of 10 ns on every path
# keeps the whole set stable ahead of that edge.
# Bound the request and the held set to 10 ns
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks fabric_clk] -to $config_into_beam
# Check no hold across the asynchronous clocks
set_false_path -hold -from [get_clocks fabric_clk] -to $config_into_beam
# Bound the acknowledge and the need level to 10 ns
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks beam_clk] -to $config_into_fabric
# Check no hold across the asynchronous clocks
set_false_path -hold -from [get_clocks beam_clk] -to $config_into_fabric

# Status crossing, beam to fabric
# The same handshake carries the counter snapshot the other way, captured at
# least two fabric edges after the synchronised request rises.
# Bound the request and the snapshot to 10 ns
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks beam_clk] -to $status_into_fabric
# Check no hold across the asynchronous clocks
set_false_path -hold -from [get_clocks beam_clk] -to $status_into_fabric
# Bound the acknowledge to 10 ns
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks fabric_clk] -to $status_into_beam
# Check no hold across the asynchronous clocks
set_false_path -hold -from [get_clocks fabric_clk] -to $status_into_beam
