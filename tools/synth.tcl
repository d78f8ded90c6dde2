# Synthesis

source flow/setup.tcl
set reports $build/reports
file mkdir $reports
puts "synth: [llength $argv] sources, $threads threads, into $build"

# Read cells, SRAMs and technology
# The slow corner's cells come first, since the first library sets the units.
foreach file $liberty($slow_corner) { read_liberty $file }
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] { read_lef $file }
set channel [open $dont_use_file]
set_dont_use [split [string trim [read $channel]] \n]
close $channel
flow_source $layer_rc_file

# Keep registers as the RTL names them
# Sign-off's RTL check and the equivalence check pair registers by name, so
# none is dropped, joined or stored inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count $threads

# Keep the units as modules for the per-unit report
# Logic is still optimised across them and the netlist is written flat. The
# constraints join the levels of kept modules with a slash.
set_keep_hierarchy -all -across
set hierarchy_divider /

read_rtl -top $design {*}$argv
link_design

# Keep the instantiated clock gates, also those that are always open
set clock_gates [get_cells -hierarchical $clock_gate_instance]
set_dont_touch $clock_gates
puts "synth: [llength $clock_gates] clock gates kept"

read_sdc -read_dir /opt/signoff $sdc_func

# Keep the synthesis setup margin at every register and output
set_path_margin -setup $synth_setup_margin -to [concat [all_registers -data_pins] [all_outputs]]

synthesize -stages $build/1_synth_stages
write_netlist -flat -paths $build/1_synth.v

# Report cells, area and slack
report_results > $reports/synth_results.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 100000 -format end > $reports/synth_endpoints.txt
report_cell_usage > $reports/synth_cells.txt
report_check_types > $reports/synth_design_rules.txt

# Count cells by unit
# Cells outside the units are the top level's own glue logic.
set unit_cells {}
set unit_area {}
foreach cell [get_cells *] {
    set unit [lindex [split [get_full_name $cell] ./] 0]
    if {![string match $unit_pattern $unit]} { set unit $design }
    dict incr unit_cells $unit
    if {![dict exists $unit_area $unit]} { dict set unit_area $unit 0.0 }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + [get_property $cell area]}]
}
set channel [open $reports/synth_units.txt w]
puts $channel [format "%-16s %8s %14s" unit cells "area (um2)"]
set total_cells 0
set total_area 0.0
foreach unit [lsort [dict keys $unit_cells]] {
    set cells [dict get $unit_cells $unit]
    set area [dict get $unit_area $unit]
    puts $channel [format "%-16s %8d %14.1f" $unit $cells $area]
    incr total_cells $cells
    set total_area [expr {$total_area + $area}]
}
puts $channel [format "%-16s %8d %14.1f" total $total_cells $total_area]
close $channel
puts "synth: done"
