# sky130hd kit

# Paths
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set kit_dir $pdk_root/sky130A/libs.ref/sky130_fd_sc_hd
set macro_kit_dir $pdk_root/sky130A/libs.ref/sky130_sram_macros
set rules_dir $pdk_root/sky130A/libs.tech/openlane

# Corners
# Setup is closed at ss, hold at ff. The SRAMs have a typical view only, which
# every corner reads under the block's derate.
set corners {ss tt ff}
array set corner_kit {
    ss ss_100C_1v60
    tt tt_025C_1v80
    ff ff_n40C_1v95
}
array set corner_rc {
    ss max
    tt nom
    ff min
}
set slow_corner ss
set typical_corner tt
set fast_corner ff
foreach corner $corners {
    set cell_liberty_name($corner) sky130_fd_sc_hd__$corner_kit($corner).lib
    set extraction_rules($corner) $rules_dir/rules.openrcx.sky130A.$corner_rc($corner).calibre
}

# Cell views
# The technology and cell LEFs are the installed flow's sky130hd views of the
# kit, which sign-off reads the layout with. The kit's own cell LEF has no
# diffusion areas on output pins, so antenna repair against it left nets that
# sign-off's antenna check found over the ratio.
set platform_lef_dir $::env(FLOW_HOME)/platforms/sky130hd/lef
set kit_tech_lef $kit_dir/techlef/sky130_fd_sc_hd__nom.tlef
set tech_lef $platform_lef_dir/sky130_fd_sc_hd.tlef
set cell_lefs [list $platform_lef_dir/sky130_fd_sc_hd_merged.lef]
set cell_gds $kit_dir/gds/sky130_fd_sc_hd.gds
set cell_verilog [list $kit_dir/verilog/primitives.v $kit_dir/verilog/sky130_fd_sc_hd.v]

# SRAM views
# Only a typical Liberty view exists. Address and mask pins carry a 0.04 ns
# transition limit that no cell meets, and the abstracts carry no antenna
# data, so the technology set-up writes run-time copies of both.
set macro_liberty_suffix _TT_1p8V_25C
set macro_supplies {vccd1 vssd1}
set macro_clock_pins {clk0 clk1}
set macro_antenna_gate_area 0.06
proc macro_view {master kind} {
    switch -- $kind {
        lib { string cat $::macro_kit_dir/lib/$master$::macro_liberty_suffix.lib }
        lef { string cat $::macro_kit_dir/lef/$master.lef }
        gds { string cat $::macro_kit_dir/gds/$master.gds }
        verilog { string cat $::macro_kit_dir/verilog/$master.v }
    }
}

# Cell lists
set dont_use_patterns {
    sky130_fd_sc_hd__probe_*
    sky130_fd_sc_hd__probec_*
    sky130_fd_sc_hd__lpflow_*
}
set clock_cell_patterns {
    sky130_fd_sc_hd__clkbuf_*
    sky130_fd_sc_hd__clkinv_*
}
set buffer_pattern sky130_fd_sc_hd__buf_*
set fill_pattern sky130_fd_sc_hd__fill_*
set decap_pattern sky130_fd_sc_hd__decap_*

# Masters
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set diode_cell sky130_fd_sc_hd__diode_2
set port_buffer sky130_fd_sc_hd__buf_4
set scan_out_buffer sky130_fd_sc_hd__buf_2
set strong_clock_buffers {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8}
set weak_clock_buffer sky130_fd_sc_hd__clkbuf_1
set flop_pattern sky130_fd_sc_hd__*df*

# Decap masters
# Widest first, so that a gap takes as few cells as it can. The narrowest is
# three sites, and the fill cells take what is left.
set decap_cells {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
}

# Spare masters by kind
# Drive 2 for the gates and drive 8 for the buffer, so that a spare can reach
# logic a few hundred microns away. The flip-flop has the asynchronous
# active-low reset that the design's own registers use. Every spare input
# takes the tie cell's low output.
set spare_masters {
    nand2 sky130_fd_sc_hd__nand2_2
    nor2 sky130_fd_sc_hd__nor2_2
    inv sky130_fd_sc_hd__inv_2
    aoi21 sky130_fd_sc_hd__a21oi_2
    oai21 sky130_fd_sc_hd__o21ai_2
    xor2 sky130_fd_sc_hd__xor2_2
    mux2 sky130_fd_sc_hd__mux2_2
    buffer sky130_fd_sc_hd__buf_8
    flop sky130_fd_sc_hd__dfrtp_1
}
set tie_low_pin LO
set tie_high_pin HI

# Scan twins
# Each flip-flop has a scan twin of the same drive, named with an s before
# the flip-flop's kind, with the scan data on SCD and the enable on SCE.
proc scan_twin {master} {
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master -> kind]} { return "" }
    string cat sky130_fd_sc_hd__s $kind
}
set scan_pins {SCD SCE}

# Cells kept one site apart from their neighbours
# The tie cell and and2_0 each break the kit's npc.2 rule when they abut some
# neighbours (and2_0 beside o21ai_0 and o21ai_1).
set padded_cells [list $tie_cell sky130_fd_sc_hd__and2_0]

# Routing layers
# Each cut layer joins the routing layer of the same place in the list to the
# one above it. The extraction rules number li1 as 1.
set routing_layers {li1 met1 met2 met3 met4 met5}
set cut_layers {mcon via via2 via3 via4}
set estimate_signal_layer met2
set estimate_clock_layer met3

# Reserve global routing capacity by layer
# The lower layers lose most, since the cells' pins and the rails crowd them.
set routing_layer_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}

# GDS layers
# Each metal has its layer number and the layer number of its fill, which
# takes the fill datatype. Each cut has its layer number.
set gds_metals {li1 {67 56} met1 {68 36} met2 {69 41} met3 {70 34} met4 {71 51} met5 {72 59}}
set gds_cuts {mcon 67 via 68 via2 69 via3 70 via4 71}
set gds_datatypes {drawing 20 pin 16 label 5 cut 44 fill 28}
set gds_die_area {235 4}
