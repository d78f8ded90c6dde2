# Timing ECO

source flow/setup.tcl
source flow/spares.tcl

proc stage_time {name start} {
  puts "eco: $name took [expr {[clock seconds] - $start}] s"
}

# Read views at both corners and the routed layout
define_corners $slow_corner $fast_corner
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach corner [list $slow_corner $fast_corner] {
  foreach lib $liberty($corner) { read_liberty -corner $corner $lib }
}
read_db $build/5_route.odb
set_thread_count $threads
file mkdir $build/reports

source $layer_rc_file
set_wire_rc -signal -layer $estimate_signal_layer
set_wire_rc -clock -layer $estimate_clock_layer
set_routing_layers -signal [join $signal_layers -]
set channel [open $dont_use_file]
set_dont_use [read $channel]
close $channel
set_placement_padding -masters $padded_cells -left 1 -right 1

set block [ord::get_db_block]

# Time the routed layout on its extracted wires
# The parasitics come first, since the port budgets count from the mean
# clock arrival that the constraints measure when they are read.
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $build/5_route_$corner.spef
}
set ::clock_tree_built 1
read_sdc $sdc_func

proc violations {} {
  global slow_corner fast_corner
  set setup [get_property [lindex [find_timing_paths -scenes $slow_corner -path_delay max -sort_by_slack -group_path_count 1] 0] slack]
  set hold [get_property [lindex [find_timing_paths -scenes $fast_corner -path_delay min -sort_by_slack -group_path_count 1] 0] slack]
  unset_case_analysis [get_ports $::test_inputs]
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  set_case_analysis 0 [get_ports $::test_inputs]
  set electrical [regexp -all -line {VIOLATED} $text]
  list $setup $hold $electrical
}

lassign [violations] setup hold electrical
puts [format "eco: before, setup wns %.3f ns, hold wns %.3f ns, %d slew or capacitance violations" $setup $hold $electrical]

# Record each net's pins and each cell's master and place
# A net whose pins change, or whose cells move or change size, loses its
# wires and is routed again. Every other wire stays as it is.
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}

set before_pins [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_pins [$net getName] [net_pins $net]
}
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair by sizing and buffering
# Fill cells and decaps are taken out so that new and larger cells find room.
# Every cell already placed is locked while the changed ones are legalised,
# so that only new and resized cells move.
set start [clock seconds]
remove_fillers
if {$decap_fill} { remove_decaps $block }
global_route -start_incremental

# Buffer the input ports that repair left on logic
# Sign-off wants a buffer between every switching port and the logic, and
# the earlier stages' repair can split a port net between a new buffer and
# the old loads. Antenna diodes are not loads. The buffers go in ahead of
# repair, which then times them.
foreach port [get_ports -quiet *] {
  if {[get_property $port direction] ne "input"} continue
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} continue
  set loads [lsearch -all -inline -not -glob \
    [lmap pin [get_pins -quiet -of_objects $net] { get_property [get_property $pin instance] ref_name }] *diode*]
  if {[llength $loads] < 2} continue
  set name [string map {[ _ ] {}} [get_name $port]]
  puts "eco: [get_name $port] drives [llength $loads] loads, buffered"
  insert_buffer -buffer_cell $port_buffer -net $net -buffer_name ${name}_port_buffer -net_name ${name}_port_buffered
}
repair_design_with_test_inputs
repair_timing -setup -setup_margin $eco_setup_margin -skip_size_down -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin

# Legalise the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before_cells $name]} continue
  if {[lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
stage_time "repair" $start

# Find the nets to route again
set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne $now} { dict set changed_cells $name 1 }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set touched [expr {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} { set touched 1; break }
    }
  }
  if {!$touched} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "eco: [dict size $changed_cells] cells new, moved or resized, $rerouted nets to route again"

# Route the changed nets
set start [clock seconds]
global_route -end_incremental -congestion_report_file $build/reports/5_eco_congestion.rpt
repair_antennas $diode_cell -ratio_margin 30
detailed_placement

# Fill the free sites with decaps
# They go in once no cell moves any more, since a full fill leaves no room
# for the clock tree, repair and antenna cells.
if {$decap_fill} { insert_decaps $block eco }
detailed_route -output_drc $build/reports/5_eco_drc_router.rpt -droute_end_iter 64 -verbose 1
stage_time "routing" $start

# Fill the rows and connect the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check antennas and design rules
set antennas [check_antennas -report_file $build/reports/5_eco_antennas.rpt]
drt::check_drc -output_file $build/reports/5_eco_drc.rpt
set channel [open $build/reports/5_eco_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "eco: $antennas antenna violations, $drc_count design rule violations"

# Save
write_db $build/5_eco.odb
write_def $build/5_eco.def
