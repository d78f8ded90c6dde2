# Flow set-up

# Paths
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set tech_dir $build/tech
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
if {![info exists ::env(BLOCK_DIR)]} { error "setup: BLOCK_DIR names no block folder" }
set block_dir $::env(BLOCK_DIR)

# Read the block's settings and its kit
source $block_dir/settings.tcl
source flow/kits/$kit.tcl

# List the files that a constraint file sources from its own folder
proc sourced_constraints {file} {
  if {![file exists $file]} { return {} }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set pattern {^\s*source\s+\[file join \[file dirname \[info script\]\]\s+([^]\s]+)\]}
  lmap {line name} [regexp -all -inline -line $pattern $text] { file join [file dirname $file] $name }
}

# Take the optional settings' defaults
# A block that sets none of them gets its spares from a spare ECO alone, and
# its constraint files are the mode files and the files that they source, in
# name order.
if {![info exists sdc_files]} {
  set sdc_files [lsort -unique [concat $sdc_func $sdc_shift [sourced_constraints $sdc_func] [sourced_constraints $sdc_shift]]]
}
if {![info exists place_spares]} { set place_spares 0 }
if {![info exists spare_focus]} { set spare_focus {} }
if {![info exists decap_fill]} { set decap_fill 0 }
if {![info exists scan_ends_at_ports]} { set scan_ends_at_ports 0 }
if {![info exists scan_end_bound]} { set scan_end_bound {} }
if {![info exists pin_reference]} { set pin_reference {} }
if {![info exists pin_reference_abstract]} { set pin_reference_abstract {} }
if {![info exists bad_pin]} { set bad_pin {} }

# Libraries
# Cells come from the copies that the technology set-up writes, the SRAMs'
# Liberty last because the first file read sets the units.
foreach corner $corners {
    set liberty($corner) [list $tech_dir/lib/$cell_liberty_name($corner)]
    foreach master $sram_masters {
        lappend liberty($corner) $tech_dir/lib/[file tail [macro_view $master lib]]
    }
}
set macro_lefs [lmap master $sram_masters { string cat $tech_dir/lef/$master.lef }]
set macro_gds [lmap master $sram_masters { macro_view $master gds }]

# Files of the technology set-up
set dont_use_file $tech_dir/dont_use.txt
set clock_cells_file $tech_dir/clock_cells.txt
set macro_pins_file $tech_dir/macro_pins.txt
set layer_rc_file $tech_dir/layer_rc.tcl
set layer_rc_kit_file $tech_dir/layer_rc_kit.tcl
if {![info exists layer_rc_fitted_file]} { set layer_rc_fitted_file $block_dir/layer_rc_fitted.tcl }
set cut_resistance_file $tech_dir/cut_resistance.tcl
set rc_rules $corner_rc($slow_corner)

# Layers between two routing layers, both included
proc layer_range {low high} {
  set first [lsearch -exact $::routing_layers $low]
  set last [lsearch -exact $::routing_layers $high]
  if {$first < 0 || $last < $first} { error "setup: no routing layers from $low to $high" }
  lrange $::routing_layers $first $last
}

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

# Derived lists for make
set tech_libraries [lsort -unique [concat {*}[lmap corner $corners { set liberty($corner) }]]]
set synth_libraries $liberty($slow_corner)
set macro_models [lmap master $sram_masters { macro_view $master verilog }]
set scan_output_ports [lsort -unique [lmap chain $scan_chains { regsub {\[[0-9]+\]$} [lindex $chain 1] "" }]]
set scan_chain_count [llength $scan_chains]
