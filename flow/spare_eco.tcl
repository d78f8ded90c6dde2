# Spare cells and decap fill on a routed database

source flow/setup.tcl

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

set db [ord::get_db]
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

# Find the grid tiles that hold logic
# Only core cells count, so that taps, fill, antenna diodes and macros leave
# a tile empty.
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set pitch [expr {round($spare_pitch * $dbu)}]
set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set tile [list [expr {($y - $core_y) / $pitch}] [expr {($x - $core_x) / $pitch}]]
  if {![dict exists $tiles $tile]} { dict set tiles $tile {0 0 0} }
  lassign [dict get $tiles $tile] count sum_x sum_y
  dict set tiles $tile [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
}
set targets {}
foreach tile [lsort -index 1 -integer [lsort -index 0 -integer [dict keys $tiles]]] {
  lassign [dict get $tiles $tile] count sum_x sum_y
  if {$count < $spare_min_cells} continue
  lappend targets [list $tile $count [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
puts "spare eco: [llength $targets] of [dict size $tiles] tiles of $spare_pitch um hold $spare_min_cells or more logic cells"
if {[llength $targets] != $spare_clusters} {
  foreach target $targets { puts "spare eco: tile [lindex $target 0] holds [lindex $target 1] cells" }
  error "spare eco: the grid gives [llength $targets] clusters, the settings ask for $spare_clusters"
}

# Create the clusters
# Each cluster's tie cell drives every spare input from its low output. The
# cells start at the centre of their tile's logic.
set added {}
set tie_nets {}
set cluster 0
foreach target $targets {
  lassign $target tile count x y
  set prefix [format "spare_%02d" $cluster]
  set tie [odb::dbInst_create $block [$db findMaster $tie_cell] ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
  [$tie findITerm $tie_low_pin] connect $tie_net
  lappend added $tie
  lappend tie_nets $tie_net
  foreach {kind number} $spare_cluster {
    set master [$db findMaster [dict get $spare_masters $kind]]
    if {$master eq "NULL"} { error "spare eco: no master [dict get $spare_masters $kind] for $kind" }
    for {set index 0} {$index < $number} {incr index} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $tie_net }
      }
      lappend added $inst
    }
  }
  foreach inst $added {
    if {[$inst isPlaced]} continue
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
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

# Find each row's free intervals
# Padded cells keep a free site on each side, which fill takes later.
set start [clock seconds]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set first_row [tcl::mathfunc::min {*}[lmap row [$block getRows] { [$row getBBox] yMin }]]
set padded [dict create]
foreach master $padded_cells { dict set padded $master 1 }
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set left [$box xMin]
  set right [$box xMax]
  if {[dict exists $padded [[$inst getMaster] getName]]} {
    incr left -$site_width
    incr right $site_width
  }
  set y [expr {$first_row + (([$box yMin] - $first_row) / $row_height) * $row_height}]
  for {} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list $left $right]
  }
}

# Fill each free interval with decaps, widest first
set decap_masters [lmap name $decap_cells { $db findMaster $name }]
set decap_count 0
set decap_sites 0
set decap_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set row_left [$box xMin]
  set row_right [$box xMax]
  set intervals [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
  lappend intervals [list $row_right $row_right]
  set x $row_left
  foreach interval $intervals {
    lassign $interval left right
    if {$right <= $row_left} continue
    set gap_end [expr {min($left, $row_right)}]
    foreach master $decap_masters {
      set width [$master getWidth]
      while {$x + $width <= $gap_end} {
        set inst [odb::dbInst_create $block $master DECAP_$decap_count]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        incr decap_count
        incr decap_sites [expr {$width / $site_width}]
        set decap_area [expr {$decap_area + [microns $width] * [microns $row_height]}]
        incr x $width
      }
    }
    set x [expr {max($x, $right)}]
    if {$x >= $row_right} break
  }
}
puts [format "spare eco: %d decaps over %d sites (%.0f um2)" $decap_count $decap_sites $decap_area]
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
