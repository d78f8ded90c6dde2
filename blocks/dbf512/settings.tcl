# DBF512 block settings

# Block
set design dbf512
set kit sky130hd

# Outline
# The core holds the routed cells, taps and macros at 48% utilisation, about
# 1.5 to 1 (specification, section RTL freeze of dbf512).
set core_width 3025.0
set core_height 2017.0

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
    u_trk_ram0.u_macro    sky130_sram_2kbyte_1rw1r_32x512_8
    u_trk_ram1.u_macro    sky130_sram_2kbyte_1rw1r_32x512_8
    u_dst_ram0.u_macro    sky130_sram_2kbyte_1rw1r_32x512_8
    u_dst_ram1.u_macro    sky130_sram_2kbyte_1rw1r_32x512_8
    u_send_ram0.u_macro   sky130_sram_2kbyte_1rw1r_32x512_8
    u_send_ram1.u_macro   sky130_sram_2kbyte_1rw1r_32x512_8
}

# Clocks
set clocks {beam_clk fabric_clk}

# Synthesis
set clock_gate_instance u_cell
set unit_pattern u_*

# Electrical limits
set max_transition 1.2

# Routing
set signal_layers {met1 met4}
set supply_layers {met4 met5}

# Setup margins by stage
# The stage margin report of the closure layout derived synthesis and the
# clock tree stage anew (specification, section Timing of dbf512). The others
# are those of dbf.
set synth_setup_margin 1.85
set place_setup_margin 0.65
set cts_setup_margin 0.40
set route_setup_margin 0.2
set hold_margin 0.15
set eco_setup_margin 0.05
set eco_hold_margin 0.05

# Constraints
# The block shares the constraint files of dbf, whose clocks, ports and
# crossing instances it keeps by the same names.
set sdc_func constraints/dbf_func.sdc
set sdc_shift constraints/dbf_shift.sdc
set modes {func shift}

# Scan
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
set utilisation_target 48.0
set utilisation_window {47.6 48.4}
set floorplan_check $block_dir/check_floorplan.tcl

# Clock tree limits
# The tree builder's skew bound is the skew limit of beam_clk. The library's
# 0.15 ns is taken up whole by the builder's reserve for legalisation and
# routing on this die, and the builder then pads every branch.
set skew_share 0.03
set insertion_share 0.30
set cts_max_skew 0.375

# Spare cells
# The first layout holds the spare clusters and the decap fill. The bound
# comes from the slew of the weakest spare kind, the pitch and mix follow
# from it (specification, section Spare cells and decaps of dbf512), and the
# placement stage counts the grid's clusters on the placed logic. The
# register file, the bus slave and the crossings get a cluster each of their
# own, since late fixes land there most.
set place_spares 1
set decap_fill 1
set spare_cluster {nand2 3 nor2 3 inv 4 aoi21 2 oai21 2 xor2 1 mux2 1 buffer 1 flop 1}
set spare_pitch 180.0
set spare_min_cells 15
set spare_focus {u_regs.* 1 u_ahb.* 1 u_cdc.* 1}
set spare_distance 230.0

# Metal ECO on the spares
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
set xprop_bench $block_dir/xprop_tb.sv
set xprop_top xprop_tb

# Objects of the negative cases
set bad_macro u_dst_ram0.u_macro
set bad_clock beam_clk
set bad_chain 3
set bad_reset_register cb_valid
set bad_reset_file dbf_output.sv
set bad_rc_layer met2
set bad_spare_region {0 0 1080 2008}
