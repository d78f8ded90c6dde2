# Spare cells and decap fill on a routed database

source flow/setup.tcl
source flow/spares.tcl

proc stage_time {name start} {
  puts "spare eco: $name took [expr {[clock seconds] - $start}] s"
}

# Read the views and the signed-off database
set base $::env(ECO_BASE)

define_corners $slow_corner $fast_corner
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach corner [list $slow_corner $fast_corner] {
  foreach lib $liberty($corner) { read_liberty -corner $corner $lib }
}
read_db $base/6_final.odb
set_thread_count $threads
file mkdir $build/reports

source $layer_rc_file
set_wire_rc -signal -layer $estimate_signal_layer
set_wire_rc -clock -layer $estimate_clock_layer
set_routing_layers -signal [join $signal_layers -]
set_placement_padding -masters $padded_cells -left 1 -right 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }

# Record every cell and each net's wire length before the change
proc is_fill {master} { string match $::fill_pattern $master }

set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  $wire getLength
}
set before_wires [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_wires [$net getName] [wire_length $net]
}

# Count the free sites that the fill holds
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set free_sites 0
foreach inst [$block getInsts] {
  if {[is_fill [[$inst getMaster] getName]]} {
    incr free_sites [expr {[[$inst getMaster] getWidth] / $site_width}]
  }
}

# Open the incremental global route
# Fill cells go first, so that spares and decaps find free sites.
remove_fillers
global_route -start_incremental

# Find the grid tiles that hold logic and the focus places
set targets [concat [spare_tiles $block "spare eco"] [spare_focus_places $block "spare eco"]]

# Create the clusters
# The cells start at the centre of their tile's logic.
set added {}
set tie_nets {}
set cluster 0
foreach target $targets {
  lassign $target tile count x y
  set prefix [format "spare_%02d" $cluster]
  lassign [create_spare_cluster $block $prefix $x $y] cells tie_net
  lappend added {*}$cells
  lappend tie_nets $tie_net
  puts [format "spare eco: %s at (%.1f, %.1f) in tile %s of %d logic cells" $prefix [microns $x] [microns $y] $tile $count]
  incr cluster
}

# Place the spares with every other cell locked
set start [clock seconds]
set new_names [dict create]
foreach inst $added { dict set new_names [$inst getName] 1 }
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
check_placement -verbose
foreach inst $added {
  $inst setDoNotTouch 1
  $inst setPlacementStatus LOCKED
}
foreach net $tie_nets { $net setDoNotTouch 1 }
stage_time "spare placement" $start

# Route the tie nets globally
set start [clock seconds]
global_route -end_incremental -congestion_report_file $build/reports/spare_eco_congestion.rpt
repair_antennas $diode_cell -ratio_margin 30
foreach inst [$block getInsts] {
  if {![dict exists $before_cells [$inst getName]] && ![dict exists $new_names [$inst getName]]} {
    error "spare eco: antenna repair added [$inst getName]"
  }
}
stage_time "global route" $start

# Fill each free interval with decaps, widest first
set start [clock seconds]
lassign [insert_decaps $block "spare eco"] decap_count decap_sites decap_area
stage_time "decaps" $start

# Route the changed nets in detail
set start [clock seconds]
detailed_route -output_drc $build/reports/spare_eco_drc_router.rpt -droute_end_iter 64 -verbose 1
stage_time "detailed route" $start

# Fill the rest and connect the supplies
filler_placement $fill_cells
foreach inst $locked { $inst setPlacementStatus PLACED }
global_connect
check_placement -verbose

# Check that no cell of the start moved
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name] || [is_fill [lindex [dict get $before_cells $name] 0]]} continue
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict get $before_cells $name] ne $now} { lappend moved $name }
}
if {[llength $moved] > 0} { error "spare eco: [llength $moved] cells of the start moved or changed: [lrange $moved 0 9]" }
set removed {}
foreach name [dict keys $before_cells] {
  if {[$block findInst $name] eq "NULL" && ![is_fill [lindex [dict get $before_cells $name] 0]]} { lappend removed $name }
}
if {[llength $removed] > 0} { error "spare eco: [llength $removed] cells of the start were removed: [lrange $removed 0 9]" }

# Check antennas and design rules
set antennas [check_antennas -report_file $build/reports/spare_eco_antennas.rpt]
drt::check_drc -output_file $build/reports/spare_eco_drc.rpt
set channel [open $build/reports/spare_eco_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "spare eco: $antennas antenna violations, $drc_count design rule violations"

# Find the nets whose wire length changed
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before_wires $name] && [dict get $before_wires $name] == [wire_length $net]} continue
  lappend rerouted $name
}

# Write the change report
set fill_left 0
set fill_sites 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_fill [$master getName]]} {
    incr fill_left
    incr fill_sites [expr {[$master getWidth] / $site_width}]
  }
}
set by_master [dict create]
foreach inst $added { dict incr by_master [[$inst getMaster] getName] }
set channel [open $build/reports/spare_eco.txt w]
puts $channel "start $base/6_final.odb"
puts $channel "clusters $spare_clusters"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $added] {
  lassign [$inst getLocation] x y
  puts $channel [format "spare %s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}
foreach master [lsort [dict keys $by_master]] { puts $channel "master $master [dict get $by_master $master]" }
puts $channel "spare cells added [llength $added]"
puts $channel "tie nets [llength $tie_nets]"
puts $channel "decaps added $decap_count"
puts $channel "decap sites $decap_sites"
puts $channel [format "decap area %.1f" $decap_area]
puts $channel "free sites before $free_sites"
puts $channel "fill sites after $fill_sites"
puts $channel "fill cells after $fill_left"
puts $channel [format "decap share of free sites %.2f%%" [expr {100.0 * $decap_sites / ($decap_sites + $fill_sites)}]]
puts $channel "cells moved [llength $moved]"
puts $channel "nets with a new wire length [llength $rerouted]"
foreach name [lsort $rerouted] { puts $channel "new wire length $name" }
puts $channel "antenna violations $antennas"
puts $channel "design rule violations $drc_count"
close $channel
puts "spare eco: [llength $added] spare cells and $decap_count decaps added, [llength $rerouted] nets with a new wire length"

# Save
write_db $build/5_route.odb
write_def $build/5_route.def
