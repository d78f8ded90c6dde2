# Hooghly-DBF block settings

# Paths
set design dbf
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/dbf"}]
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set kit_dir $pdk_root/sky130A/libs.ref/sky130_fd_sc_hd
set sram_kit_dir $pdk_root/sky130A/libs.ref/sky130_sram_macros
set rules_dir $pdk_root/sky130A/libs.tech/openlane
set tech_dir $build/tech
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Corners
# Setup is closed at ss, hold at ff. The SRAMs have a typical view only, which
# every corner reads under a 10% derate.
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
set fast_corner ff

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
set sram_supplies {vccd1 vssd1}

# Libraries
# Cells come from the copies that flow/tech.tcl writes, the SRAMs' Liberty last
# because the first file read sets the units.
foreach corner $corners {
    set liberty($corner) [list $tech_dir/lib/sky130_fd_sc_hd__$corner_kit($corner).lib]
    foreach master $sram_masters {
        lappend liberty($corner) $tech_dir/lib/${master}_TT_1p8V_25C.lib
    }
}
# The technology and cell LEFs are the installed flow's sky130hd views of the
# kit, which sign-off reads the layout with. The kit's own cell LEF has no
# diffusion areas on output pins, so antenna repair against it left six nets
# that sign-off's antenna check found over the ratio.
set platform_lef_dir $::env(FLOW_HOME)/platforms/sky130hd/lef
set kit_tech_lef $kit_dir/techlef/sky130_fd_sc_hd__nom.tlef
set tech_lef $platform_lef_dir/sky130_fd_sc_hd.tlef
set cell_lefs [list $platform_lef_dir/sky130_fd_sc_hd_merged.lef]
set macro_lefs [lmap master $sram_masters { string cat $tech_dir/lef/$master.lef }]
set cell_gds $kit_dir/gds/sky130_fd_sc_hd.gds
set macro_gds [lmap master $sram_masters { string cat $sram_kit_dir/gds/$master.gds }]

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
set dont_use_file $tech_dir/dont_use.txt
set clock_cells_file $tech_dir/clock_cells.txt
set macro_pins_file $tech_dir/macro_pins.txt
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1

# Cells kept one site apart from their neighbours
# The tie cell and and2_0 each break the kit's npc.2 rule when they abut some
# neighbours (and2_0 beside o21ai_0 and o21ai_1 in the first routed run).
set padded_cells [list $tie_cell sky130_fd_sc_hd__and2_0]

# Electrical limits
set max_transition 1.2
set sram_antenna_gate_area 0.06

# Routing and parasitics
# Pre-route estimates take the layer values fitted to this block's routed
# extraction at the slow corner (make fit-rc), since setup repair is driven by
# them. Until a fit exists they are derived from the slow corner's rules.
set signal_layers {met1 met4}
set supply_layers {met4 met5}
set rc_rules $corner_rc($slow_corner)
set layer_rc_file $tech_dir/layer_rc.tcl
set layer_rc_kit_file $tech_dir/layer_rc_kit.tcl
set layer_rc_fitted_file flow/layer_rc_fitted.tcl
set cut_resistance_file $tech_dir/cut_resistance.tcl
foreach corner $corners {
    set extraction_rules($corner) $rules_dir/rules.openrcx.sky130A.$corner_rc($corner).calibre
}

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
set test_inputs {scan_en scan_mode}

# Repair slew and load with the test inputs free
# The functional mode holds the test inputs by case analysis, and design
# repair then leaves their nets alone, though sign-off limits their slew in
# every mode. The scan enable reaches every flop.
proc repair_design_with_test_inputs {args} {
  unset_case_analysis [get_ports $::test_inputs]
  repair_design {*}$args
  set_case_analysis 0 [get_ports $::test_inputs]
}

# Netlists
set synth_netlist $build/1_synth.v
set place_netlist $build/3_place.v
