# Synthesis onto the spare kinds

source flow/setup.tcl
if {![info exists ::env(SPARE_SYNTH_OUT)]} { error "spare synth: SPARE_SYNTH_OUT names no netlist" }
set netlist $::env(SPARE_SYNTH_OUT)
puts "spare synth: [llength $argv] sources, $threads threads, into $netlist"

# Read cells, SRAMs and technology
foreach file $liberty($slow_corner) { read_liberty $file }
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] { read_lef $file }

# Bar every logic gate that no spare provides
# A metal ECO can only use the spare gates, so the changed cones are mapped
# onto their masters alone. Flip-flops, clock gates and the tie cell stay
# free, so that the rest of the design still maps, and the ECO stage stops
# on any of them in a changed cone that no spare provides.
set allowed [concat [dict values $spare_masters] [list $tie_cell $flop_pattern]]
set barred {}
foreach cell [get_lib_cells */*] {
  set name [get_name $cell]
  set free 0
  foreach pattern $allowed {
    if {[string match $pattern $name]} { set free 1; break }
  }
  if {!$free} { lappend barred $name }
}
set channel [open $dont_use_file]
set barred [lsort -unique [concat $barred [split [string trim [read $channel]] \n]]]
close $channel
set_dont_use $barred
puts "spare synth: [llength $barred] cells barred, [llength $allowed] patterns free"

# Keep registers as the RTL names them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count $threads

# Keep the units as modules, as the layout's own synthesis did
# Their port nets then stand in both netlists, where the ECO can join them.
set_keep_hierarchy -all -across
set hierarchy_divider /

read_rtl -top $design {*}$argv
link_design

set clock_gates [get_cells -hierarchical $clock_gate_instance]
set_dont_touch $clock_gates

read_sdc -read_dir /opt/signoff $sdc_func
synthesize
write_netlist -flat -paths $netlist
report_cell_usage
puts "spare synth: done"
