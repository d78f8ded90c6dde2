# Placement

source flow/setup.tcl

proc stage_time {name start} {
  puts "place: $name took [expr {[clock seconds] - $start}] s"
}

# Read views and the floorplan
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $liberty($slow_corner) { read_liberty $lib }
read_db $build/2_floorplan.odb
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

# Bound the fanout
# Design repair then builds buffer trees for the scan enable and the resets,
# which reach thousands of flops.
set_max_fanout 20 [current_design]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep logic out of the channel mouths
# Macros whose heights overlap stand in one row. Soft blockages reach 30 um
# from each channel between neighbours of a row into the band on the side of
# the core's middle, so that the global placer leaves room for the wires that
# leave the channels and the macro pins beside them.
set mouth [expr {round(30 * $dbu)}]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set box [$inst getBBox]
    lappend macros [list $inst [$box xMin] [$box yMin] [$box yMax]]
  }
}

# Group the macros into rows from the south
set rows 0
set top ""
foreach item [lsort -integer -index 2 $macros] {
  lassign $item inst left bottom upper
  if {$top eq "" || $bottom >= $top} {
    incr rows
    set top $upper
    set row_side($rows) [expr {$bottom > $middle ? "north" : "south"}]
  }
  set top [expr {max($top, $upper)}]
  set row_of($inst) $rows
}

foreach side {north south} {
  for {set number 1} {$number <= $rows} {incr number} {
    if {$row_side($number) ne $side} continue
    set row {}
    foreach item [lsort -integer -index 1 $macros] {
      if {$row_of([lindex $item 0]) == $number} { lappend row [[lindex $item 0] getBBox] }
    }
    for {set i 1} {$i < [llength $row]} {incr i} {
      set west [lindex $row $i-1]
      set east [lindex $row $i]
      if {$side eq "north"} {
        set edge [expr {min([$west yMin], [$east yMin])}]
        set blockage [odb::dbBlockage_create $block [$west xMax] [expr {$edge - $mouth}] [$east xMin] $edge]
      } else {
        set edge [expr {max([$west yMax], [$east yMax])}]
        set blockage [odb::dbBlockage_create $block [$west xMax] $edge [$east xMin] [expr {$edge + $mouth}]]
      }
      $blockage setSoft
    }
  }
}

# Pad the cells that break npc.2 when they abut
# They keep one site clear on each side at every legalisation.
set_placement_padding -masters $padded_cells -left 1 -right 1

# Place globally
set start [clock seconds]
global_placement -timing_driven -density 0.5
stage_time "global placement" $start

# Buffer the functional ports
# Sign-off wants a buffer between every switching port and the logic. The
# ports are buffered ahead of the scan stitch, whose own buffer then drives
# each scan output.
buffer_ports

# Stitch the scan chains
set start [clock seconds]
source flow/scan_stitch.tcl
stage_time "scan stitch" $start

# Buffer the test inputs
# buffer_ports leaves out the scan controls, which the functional mode holds
# by case analysis, and the scan inputs, which have no loads before the stitch.
# The scan inputs take the netlist's port order, in which the buffers are
# created and later legalised.
set scan_inputs [lmap chain $scan_chains { lindex $chain 0 }]
set test_ports [get_ports $test_inputs]
foreach port [get_ports *] {
  if {[get_name $port] in $scan_inputs} { lappend test_ports $port }
}
foreach port $test_ports {
  set name [string map {[ _ ] {}} [get_name $port]]
  insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects $port] \
    -buffer_name ${name}_buffer -net_name ${name}_buffered
}

# Save the stitched placement
global_connect
write_db $build/3_gpl.odb
write_def $build/3_gpl.def

# Repair slew, load and fanout
set start [clock seconds]
estimate_parasitics -placement
repair_tie_fanout -separation 5 $tie_cell/LO
repair_tie_fanout -separation 5 $tie_cell/HI
repair_design_with_test_inputs
stage_time "design repair" $start

# Add the spare clusters
# They come after design repair, whose tie repair would give each spare
# input a tie cell of its own, and are legalised with the rest. The spare
# flip-flops get no dont_touch, since it stops the clock tree builder.
if {$place_spares} {
  source flow/spares.tcl
  set grid_targets [spare_tiles $block place]
  set focus_targets [spare_focus_places $block place]
  set targets [concat $grid_targets $focus_targets]
  set report [open $build/reports/3_place_spares.txt w]
  puts $report "clusters [llength $targets] grid [llength $grid_targets] focus [llength $focus_targets]"
  puts $report "# cluster x y (um), tile or focus pattern and slice, logic cells"
  set cluster 0
  foreach target $targets {
    lassign $target tile count x y
    set prefix [format "spare_%02d" $cluster]
    lassign [create_spare_cluster $block $prefix $x $y] cells tie_net
    foreach inst $cells {
      if {![string match $flop_pattern [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
    }
    $tie_net setDoNotTouch 1
    puts $report [format "%s %.1f %.1f {%s} %d" $prefix [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $tile $count]
    incr cluster
  }
  close $report
  puts "place: $cluster spare clusters of [expr {[llength $cells] - 1}] spares and a tie cell each"
}

# Legalise
set start [clock seconds]
detailed_placement
stage_time "detailed placement" $start

# Repair setup at the slow corner
set start [clock seconds]
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose
stage_time "timing repair" $start

# Report timing, area and cell count
estimate_parasitics -placement
set timing_report $build/reports/3_place_timing.rpt
set clock_names [lmap clock [all_clocks] { get_name $clock }]
set summary [open $timing_report w]
foreach clock $clock_names {
  set worst [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1]
  set wns [get_property $worst slack]
  set tns 0.0
  foreach path [find_timing_paths -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  puts $summary [format "%s func %s setup wns %.3f ns tns %.3f ns" $corner_kit($slow_corner) $clock $wns $tns]
}
close $summary
report_worst_slack -max >> $timing_report
report_tns >> $timing_report
foreach clock $clock_names {
  report_checks -path_group $clock -path_delay max -group_path_count 10 -format end >> $timing_report
  report_checks -path_group $clock -path_delay max -format full_clock_expanded -fields {fanout cap slew} >> $timing_report
}

# List the setup slack of every endpoint
set channel [open $build/reports/3_place_endpoints.txt w]
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set clock [get_property $path endpoint_clock]
  puts $channel [format "%s %s %.4f" [get_full_name [get_property $path endpoint]] \
    [expr {$clock eq "" ? "-" : [get_name $clock]}] [get_property $path slack]]
}
close $channel

# Count cells and area over the specified core
set cells 0
set taps 0
set scan_flops 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] eq $tap_cell} {
    incr taps
    set cell_area [expr {$cell_area + $area}]
  } else {
    incr cells
    if {[$inst findITerm [lindex $scan_pins 0]] ne "NULL"} { incr scan_flops }
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$core_width * $core_height}]
set area_report [open $build/reports/3_place_area.rpt w]
puts $area_report "cells $cells"
puts $area_report "scan_flops $scan_flops"
puts $area_report "taps $taps"
puts $area_report [format "cell_area_um2 %.0f" $cell_area]
puts $area_report [format "macro_area_um2 %.0f" $macro_area]
puts $area_report [format "utilisation_pct %.2f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $area_report
report_design_area

# Connect the supply pins of every new cell and save
global_connect
write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog -remove_cells [list $tap_cell] $place_netlist
