# Routing

source flow/setup.tcl

proc stage_time {name start} {
  puts "route: $name took [expr {[clock seconds] - $start}] s"
}

# Read views at both corners and the clock tree
define_corners $slow_corner $fast_corner
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach corner [list $slow_corner $fast_corner] {
  foreach lib $liberty($corner) { read_liberty -corner $corner $lib }
}
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_thread_count $threads
file mkdir $build/reports

# Set the parasitic estimates and cell limits
source $layer_rc_file
set_wire_rc -signal -layer $estimate_signal_layer
set_wire_rc -clock -layer $estimate_clock_layer
set_routing_layers -signal [join $signal_layers -]
set channel [open $dont_use_file]
set_dont_use [read $channel]
close $channel

# Pad the cells that break npc.2 for every legalisation of this stage
set_placement_padding -masters $padded_cells -left 1 -right 1

# Reserve routing capacity by layer
# The lower layers lose most, since the cells' pins and the rails crowd them.
foreach {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally
# Without -allow_congestion the router stops the stage on overflow, which
# must be cured before detailed routing starts.
set start [clock seconds]
global_route -congestion_report_file $build/reports/5_route_congestion.rpt -verbose
stage_time "global route" $start

# Repair timing on the global routes
# Until now every signal wire was timed with the estimate layer's
# resistance, though long nets route on the upper layers at a seventh of it. The estimate overstated
# their delay, which hid hold misses on the fast corner, so hold is repaired
# again once each net has its layers.
set start [clock seconds]
global_route -start_incremental
estimate_parasitics -global_routing
read_sdc $sdc_func
repair_timing -setup -setup_margin $route_setup_margin -skip_size_down -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_route_congestion_repair.rpt
check_placement -verbose
stage_time "timing repair" $start

# Repair antennas on the global routes
# The margin keeps each net well under the ratio, since the SRAM inputs carry
# only an assumed gate area.
set start [clock seconds]
repair_antennas $diode_cell -ratio_margin 30
detailed_placement
check_placement -verbose
stage_time "antenna repair" $start

# Report timing on the global routes
estimate_parasitics -global_routing
set timing_report $build/reports/5_route_timing.rpt
set summary [open $timing_report w]
foreach {corner delay check} [list $slow_corner max setup $fast_corner min hold] {
  foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    set worst [find_timing_paths -path_group $clock -scenes $corner -path_delay $delay -sort_by_slack -group_path_count 1]
    set line [format "%s func %s %s wns %.3f ns on global routes" $corner_kit($corner) $clock $check [get_property $worst slack]]
    puts $summary $line
    puts "route: $line"
  }
}
close $summary

# Route in detail
set start [clock seconds]
detailed_route -output_drc $build/reports/5_route_drc_router.rpt -droute_end_iter 64 -verbose 1
stage_time "detailed route" $start

# Fill the rows and connect the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check antennas and design rules
set antennas [check_antennas -report_file $build/reports/5_route_antennas.rpt]
drt::check_drc -output_file $build/reports/5_route_drc.rpt
set channel [open $build/reports/5_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "route: $antennas antenna violations, $violations design rule violations"

# Count cells and area over the specified core
# Fill cells are left out, taps count as area but not as cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match $fill_pattern [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    if {[$master getName] ne $tap_cell} { incr cells }
  }
}
set utilisation [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set area_report [open $build/reports/5_route_area.rpt w]
puts $area_report "cells $cells"
puts $area_report [format "cell_area_um2 %.0f" $cell_area]
puts $area_report [format "utilisation_pct %.2f" $utilisation]
close $area_report
puts [format "route: %d cells, utilisation %.2f%%" $cells $utilisation]

# Save
write_db $build/5_route.odb
write_def $build/5_route.def
