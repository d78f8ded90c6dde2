# Hooghly-DBF block settings

# Block
set design dbf
set kit sky130hd

# Outline
# The core is the specification's outline, fixed at RTL freeze.
set core_width 2518.0
set core_height 1679.0

# Macros
set sram_masters {
    sky130_sram_1kbyte_1rw1r_32x256_8
    sky130_sram_2kbyte_1rw1r_32x512_8
}
array set sram_instances {
    u_segbuf_ram0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8
    u_segbuf_ram1.u_macro sky130_sram_1kbyte_1rw1r_32x256_8
    u_segbuf_ram2.u_macro sky130_sram_1kbyte_1rw1r_32x256_8
    u_segbuf_ram3.u_macro sky130_sram_1kbyte_1rw1r_32x256_8
    u_trk_ram.u_macro     sky130_sram_2kbyte_1rw1r_32x512_8
    u_dst_ram.u_macro     sky130_sram_2kbyte_1rw1r_32x512_8
    u_send_ram.u_macro    sky130_sram_2kbyte_1rw1r_32x512_8
}

# Clocks
# Each clock is named as its port and in the constraints.
set clocks {beam_clk fabric_clk}

# Synthesis
# The instantiated clock gates are kept by instance name, and the units are
# the top's instances whose names match the pattern.
set clock_gate_instance u_cell
set unit_pattern u_*

# Electrical limits
set max_transition 1.2

# Routing
set signal_layers {met1 met4}
set supply_layers {met4 met5}

# Setup margins by stage
# Each stage's repair aims this far past the period. The margins of
# synthesis, placement and the clock tree cover the slack that 95% of the
# endpoints lose from that stage to sign-off (make margins); the
# specification derives them from that loss. Routing and the ECO repair on
# routed wires and keep small margins. The hold margin covers the fast
# corner's lighter routed wires, which the estimates leave out.
set synth_setup_margin 1.6
set place_setup_margin 0.65
set cts_setup_margin 0.35
set route_setup_margin 0.2
set hold_margin 0.15
set eco_setup_margin 0.05
set eco_hold_margin 0.05

# Constraints
set sdc_func constraints/dbf_func.sdc
set sdc_shift constraints/dbf_shift.sdc
set modes {func shift}

# Scan
# Each chain is given by its input port, output port and clock. The flops of
# a clock are shared out among that clock's chains in the listed order.
set scan_enable scan_en
set test_inputs {scan_en scan_mode}
set scan_chains {
    {scan_in[0] scan_out[0] beam_clk}
    {scan_in[1] scan_out[1] beam_clk}
    {scan_in[2] scan_out[2] beam_clk}
    {scan_in[3] scan_out[3] beam_clk}
    {scan_in[4] scan_out[4] beam_clk}
    {scan_in[5] scan_out[5] beam_clk}
    {scan_in[6] scan_out[6] beam_clk}
    {scan_in[7] scan_out[7] fabric_clk}
}
set scan_harness $block_dir/scan_harness.sv

# Floorplan check
# The layout's utilisation must stay under the outline's target at
# placement, and inside the die-area window once routed.
set utilisation_target 48.0
set utilisation_window {47.9 48.7}
set floorplan_check $block_dir/check_floorplan.tcl

# Clock tree limits
# Skew among all sinks of a clock, SRAM clock pins included, is held to the
# setup uncertainty of 3% of its period, because the timing budget sets
# nothing aside for skew beyond it. Insertion delay is bounded for the
# parent. There the whole tree lies off the common clock path of every port
# path, so the 5% early and late derates turn a tenth of the insertion delay
# into skew at the ports, which must also stay within the 3% uncertainty. The
# bound is therefore 30% of the period at every corner.
set skew_share 0.03
set insertion_share 0.30

# Spare cells
# Clusters of spares stand on a square grid over the logic. A grid tile that
# holds at least the minimum of logic cells gets a cluster at their centre,
# and the count of clusters must come out as set. The specification derives
# the pitch, the contents and the bound on the distance from any flip-flop to
# the nearest spare of each kind.
set spare_cluster {nand2 3 nor2 3 inv 2 aoi21 1 oai21 1 xor2 1 mux2 1 buffer 1 flop 1}
set spare_pitch 320.0
set spare_min_cells 100
set spare_clusters 22
set spare_distance 400.0

# Metal ECO on the spares
# New wires keep to met1 to met3, and every layer and cut above is held as
# in the start layout. The binding estimates each changed net's slew at the
# slow corner as the factor times the driver's resistance (kOhm) times the
# half perimeter of its pins (um), fitted to the first routed 1.4 layout,
# and keeps it under the transition limit less the margin.
set metal_route_layers {met1 met3}
set metal_slew_factor 2.5e-4
set metal_slew_margin 0.1

# Hand-off interfaces: name, clock, inputs, outputs
set handoff_interfaces {
  "beam input" beam_clk {in_valid in_data[*] in_beam[*] in_swath in_segment[*]} {in_ready}
  "corrected beams" beam_clk {cb_ready} {cb_valid cb_data[*] cb_beam[*] cb_swath cb_segment[*] cb_last}
  "detections" beam_clk {det_ready} {det_valid det_data[*]}
  "AHB-Lite slave" fabric_clk
    {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hready
    ahb_hwdata[*] fabric_rst_n} {ahb_hreadyout ahb_hresp ahb_hrdata[*]}
  "beam scan chains" beam_clk {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
    {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
  "fabric scan chain" fabric_clk {scan_in[7]} {scan_out[7]}
}
set handoff_skipped {
  beam_clk "clock" fabric_clk "clock" scan_mode "held by case analysis" scan_en "held by case analysis"
  beam_rst_n "bounded by set_max_delay only"
}

# Four-state run
# The bench drives every input from time 0 and samples the control outputs
# after reset.
set xprop_bench $block_dir/xprop_tb.sv
set xprop_top xprop_tb

# Objects of the negative cases
# The floorplan check meets a flipped macro, the clock check this clock's
# tree with its large buffers weakened, the scan run a cut link in this
# chain, the four-state run this register without its reset, in the RTL
# file that holds it, the layer RC check this layer's capacitance 10% high,
# and the spare check a copy of the layout without the spares of
# this region (x and y from the core's lower left corner, in microns).
set bad_macro u_dst_ram.u_macro
set bad_clock beam_clk
set bad_chain 3
set bad_reset_register cb_valid
set bad_reset_file dbf_output.sv
set bad_rc_layer met2
set bad_spare_region {0 0 900 1679}
