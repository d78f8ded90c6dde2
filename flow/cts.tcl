# Clock tree

source flow/setup.tcl

proc stage_time {name start} {
  puts "cts: $name took [expr {[clock seconds] - $start}] s"
}

# Read views at both corners and the placement
# Setup is repaired at the slow corner and hold at the fast one in the same
# session, so both libraries are loaded and each check finds its own worst.
define_corners $slow_corner $fast_corner
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach corner [list $slow_corner $fast_corner] {
  foreach lib $liberty($corner) { read_liberty -corner $corner $lib }
}
read_db $build/3_place.odb
read_sdc $sdc_func
set_thread_count $threads
file mkdir $build/reports

# Set the parasitic estimates and cell limits
# Both corners take the slow corner's layer values. That is pessimistic for
# setup and optimistic for hold by the spread of the extraction rules, which
# the hold margin covers until the routed wires are extracted.
source $layer_rc_file
set_wire_rc -signal -layer $estimate_signal_layer
set_wire_rc -clock -layer $estimate_clock_layer
set_routing_layers -signal [join $signal_layers -]
set channel [open $dont_use_file]
set_dont_use [read $channel]
close $channel
set channel [open $clock_cells_file]
set clock_cells [string trim [read $channel]]
close $channel

# Pad the cells that break npc.2 for every legalisation of this stage
set_placement_padding -masters $padded_cells -left 1 -right 1

# Build the trees
# The tree builder balances the SRAM clock pins with the registers of their
# clock, which the report below confirms pin by pin. The skew bound
# includes the builder's reserve for legalisation and routing. Where that
# reserve takes up the whole bound, the builder balances at the cost of
# insertion delay, so a block can set a wider bound of its own.
if {![info exists cts_max_skew]} { set cts_max_skew 0.15 }
set start [clock seconds]
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_cells -max_skew $cts_max_skew
report_cts -out_file $build/reports/4_cts_tree.rpt
stage_time "clock tree synthesis" $start

# Read the constraints again over the built tree
# The port budgets then count from the mean arrival at the registers, which
# the constraints measure on the tree's estimated wires as they are read.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_func

# Repair setup at the slow corner and hold at the fast one
# Setup repair neither sizes down nor removes buffers. Left free, it spends
# the slack that placement kept above this stage's margin on area.
set start [clock seconds]
estimate_parasitics -placement
repair_design_with_test_inputs
repair_timing -setup -setup_margin $cts_setup_margin -skip_size_down -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
stage_time "timing repair" $start

# Legalise
set start [clock seconds]
detailed_placement
optimize_mirroring
check_placement -verbose
stage_time "detailed placement" $start

# Report latency and skew per clock and corner
# Each clock pin's latency is the middle of its early and late arrival, as
# sign-off counts it, so the derates do not show as skew.
estimate_parasitics -placement

proc rise_latency {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} { return "" }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return "" }
  expr {($early + $late) / 2}
}

# The SRAMs launch their read data on the falling edge, which the tree
# builder does not balance, so the report lists that edge beside the rising
# one, less half a period.
proc fall_latency {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  set head "($clock v) r "
  set at [string first $head $text]
  if {$at < 0} { return "" }
  if {![regexp {^\S+\s+f\s+(\S+)} [string range $text [expr {$at + [string length $head]}] end] -> window]} { return "" }
  if {[scan $window %f:%f early late] != 2} { return "" }
  expr {($early + $late) / 2 - [get_property [get_clocks $clock] period] / 2}
}

set report [open $build/reports/4_cts_clocks.rpt w]
puts $report [format "%-10s %-14s %8s %8s %8s %8s %8s" clock corner registers min_ns mean_ns max_ns skew_ns]
foreach clock $clocks {
  set registers [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins]
  set macros {}
  foreach instance [lsort [array names sram_instances]] {
    foreach name $macro_clock_pins {
      set pin [get_pins $instance/$name]
      if {[rise_latency $pin $clock $slow_corner] ne ""} { lappend macros $pin }
    }
  }
  foreach corner [list $slow_corner $fast_corner] {
    set latencies {}
    foreach pin $registers {
      set latency [rise_latency $pin $clock $corner]
      if {$latency ne ""} { lappend latencies $latency }
    }
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    puts $report [format "%-10s %-14s %8d %8.3f %8.3f %8.3f %8.3f" $clock $corner_kit($corner) \
      [llength $latencies] $low $mean $high [expr {$high - $low}]]
    puts [format "cts: %s %s latency %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
      $clock $corner_kit($corner) $low $high $mean [expr {$high - $low}]]
    foreach pin $macros {
      set latency [rise_latency $pin $clock $corner]
      set falling [fall_latency $pin $clock $corner]
      puts $report [format "  %-40s %8.3f ns, %+.3f ns from the register mean, falling edge %+.3f ns" \
        [get_full_name $pin] $latency [expr {$latency - $mean}] [expr {$falling - $mean}]]
    }
  }
}
close $report

foreach corner [list $slow_corner $fast_corner] {
  report_clock_skew -corner $corner >> $build/reports/4_cts_clocks.rpt
  report_clock_latency -corner $corner >> $build/reports/4_cts_clocks.rpt
}

# Report timing at each corner
set timing_report $build/reports/4_cts_timing.rpt
set summary [open $timing_report w]
foreach {corner delay check} [list $slow_corner max setup $fast_corner min hold] {
  foreach clock $clocks {
    set worst [find_timing_paths -path_group $clock -scenes $corner -path_delay $delay -sort_by_slack -group_path_count 1]
    set tns 0.0
    foreach path [find_timing_paths -path_group $clock -scenes $corner -path_delay $delay \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    set line [format "%s func %s %s wns %.3f ns tns %.3f ns" $corner_kit($corner) $clock $check \
      [get_property $worst slack] $tns]
    puts $summary $line
    puts "cts: $line"
  }
}
close $summary
foreach {corner delay} [list $slow_corner max $fast_corner min] {
  report_checks -scenes $corner -path_delay $delay -group_path_count 10 -format end >> $timing_report
  report_checks -scenes $corner -path_delay $delay -format full_clock_expanded -fields {fanout cap slew} >> $timing_report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report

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
set area_report [open $build/reports/4_cts_area.rpt w]
puts $area_report "cells $cells"
puts $area_report [format "cell_area_um2 %.0f" $cell_area]
puts $area_report [format "utilisation_pct %.2f" $utilisation]
close $area_report
puts [format "cts: %d cells, utilisation %.2f%%" $cells $utilisation]

# List the setup slack of every endpoint
set channel [open $build/reports/4_cts_endpoints.txt w]
foreach path [find_timing_paths -scenes $slow_corner -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set clock [get_property $path endpoint_clock]
  puts $channel [format "%s %s %.4f" [get_full_name [get_property $path endpoint]] \
    [expr {$clock eq "" ? "-" : [get_name $clock]}] [get_property $path slack]]
}
close $channel

# Save
global_connect
write_db $build/4_cts.odb
write_def $build/4_cts.def
