# Routing congestion picture

source flow/setup.tcl

# Read the clock tree stage
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $build/4_cts.def
set_thread_count $threads

# Route globally as the route stage does
# The guides that the router writes give this tool no gcell usage, so the
# global route is run again here on the database that the route stage starts
# from, with its layers and capacity adjustments. Overflow is allowed because
# the picture must show it and not stop on it.
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[llength [$net getGuides]] > 0} { incr routed }
}
puts "congestion: $routed nets routed globally"
if {$routed == 0} { error "congestion: the global route routed no net" }

# Show the congestion map over the macros
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild

# Find the macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($edge) / $dbu} }]
  }
}

# Dump the map and list the crowded gcells
# Blocked tracks count as used, so every gcell that a macro touches reads
# full and only the gcells clear of the macros are listed. An empty map would
# still give a picture, so the script stops on it.
set map_file $build/reports/5_route_congestion.csv
file delete $map_file
gui::dump_heatmap Routing $map_file
set channel [open $map_file]
gets $channel
set tiles {}
set peak 0.0
while {[gets $channel line] >= 0} {
  set fields [split $line ,]
  if {[llength $fields] != 5 || [lsearch -not [lmap field $fields { string is double -strict $field }] 1] >= 0} {
    close $channel
    error "congestion: unparsed line in $map_file: $line"
  }
  lassign $fields x0 y0 x1 y1 value
  set peak [expr {max($peak, $value)}]
  set covered 0
  foreach macro $macros {
    lassign $macro left bottom right top
    if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} { set covered 1; break }
  }
  if {!$covered} { lappend tiles [list $value $x0 $y0 $x1 $y1] }
}
close $channel
if {[llength $tiles] == 0 || $peak <= 0} {
  error "congestion: the global route left an empty congestion map"
}
set tiles [lsort -real -decreasing -index 0 $tiles]
set full 0
set over 0
foreach tile $tiles {
  if {[lindex $tile 0] >= 90} { incr full }
  if {[lindex $tile 0] > 100} { incr over }
}
puts [format "congestion: %d gcells clear of the macros, %d at 90%% or more, %d over capacity" [llength $tiles] $full $over]
foreach tile [lrange $tiles 0 19] {
  lassign $tile value x0 y0 x1 y1
  puts [format "congestion: %.0f%% at (%.1f, %.1f) (%.1f, %.1f) um" $value $x0 $y0 $x1 $y1]
}

# Save the whole die
set die [$block getDieArea]
set picture $build/reports/5_route_congestion.png
file delete $picture
gui::fit
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] -width 2400 $picture
if {![file exists $picture]} { error "congestion: no picture was saved" }
puts "picture: $picture"
