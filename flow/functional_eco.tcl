# Functional ECO on a routed database

source flow/setup.tcl

proc stage_time {name start} {
  puts "functional eco: $name took [expr {[clock seconds] - $start}] s"
}

# Read the views and the signed-off database
set base $::env(ECO_BASE)
set register_list $::env(ECO_REGISTERS)
set patched_netlist [expr {[info exists ::env(ECO_NETLIST)] ? $::env(ECO_NETLIST) : "$build/1_synth.v"}]
set prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco"}]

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

# Read the patched netlist
source flow/netlist.tcl

set start [clock seconds]
lassign [read_netlist $patched_netlist] new_cells new_connections new_inputs
puts "functional eco: read [dict size $new_cells] cells of $patched_netlist"

# Find each net's driver in the patched netlist
set drivers [dict create]
foreach port [dict keys $new_inputs] { dict set drivers $port [list port $port] }
dict for {instance pins} $new_connections {
  set master [$db findMaster [dict get $new_cells $instance]]
  if {$master eq "NULL"} { error "functional eco: no master [dict get $new_cells $instance] for $instance" }
  foreach {pin net} $pins {
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} { error "functional eco: $instance has no pin $pin" }
    if {[$mterm getIoType] eq "OUTPUT"} { dict set drivers $net [list pin $instance $pin] }
  }
}

# Find the changed registers
# The list names registers as the RTL does; synthesis adds the bit and the
# flip-flop's kind to each instance's name.
set listed {}
set channel [open $register_list]
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend listed $line
}
close $channel
set registers {}
foreach instance [lsort [dict keys $new_cells]] {
  set rtl_name [regsub {(\[\d+\])?\$.*$} $instance ""]
  if {$rtl_name in $listed} { lappend registers $instance }
}
foreach name $listed {
  if {[lsearch -glob $registers "$name*"] < 0} { error "functional eco: no register $name in $patched_netlist" }
}
puts "functional eco: [llength $registers] register bits of [llength $listed] listed registers"

# Index the database's registers by their RTL names
# Synthesis appends the flip-flop's kind to a register's name, which may
# differ between the two netlists.
# The database escapes the brackets of a name.
proc register_base {name} { regsub {\$.*$} [string map {\\[ [ \\] ]} $name] "" }

set registers_by_base [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isSequential]} {
    dict set registers_by_base [register_base [$inst getName]] $inst
  }
}

proc find_instance {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst ne "NULL"} { return $inst }
  set base [register_base $name]
  if {[dict exists $::registers_by_base $base]} { return [dict get $::registers_by_base $base] }
  error "functional eco: no instance $name in the database"
}

# Compare the pins of each changed register
# The database holds each flip-flop as its scan twin, so the scan pins are
# left out. Every input but D must come from the same port, register, macro
# or clock gate in both netlists, past buffers and pairs of inverters. A logic
# gate on the way, such as the reset's scan-mode multiplexer, is compared by
# its function and the sources of its inputs, because gate names differ
# between two syntheses.
proc functional_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getName] in $::scan_pins} continue
    lappend pins [$mterm getName]
  }
  lsort $pins
}

proc patched_driver {net} {
  if {![dict exists $::drivers $net]} { return none }
  set driver [dict get $::drivers $net]
  if {[lindex $driver 0] eq "port"} { return $driver }
  lassign $driver kind instance pin
  set master [$::db findMaster [dict get $::new_cells $instance]]
  set inputs {}
  foreach {input input_net} [dict get $::new_connections $instance] {
    if {[[$master findMTerm $input] getIoType] eq "INPUT"} { lappend inputs $input $input_net }
  }
  list cell $instance [$master getName] $pin $inputs
}

proc database_driver {net} {
  if {$net eq "NULL"} { return none }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend inputs [[$input getMTerm] getName] [$input getNet] }
    }
    return [list cell [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] $inputs]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} { return [list port [string map {\\[ [ \\] ]} [$bterm getName]]] }
  }
  return none
}

proc net_source {side net} {
  set key "$side $net"
  if {[dict exists $::sources $key]} { return [dict get $::sources $key] }
  set inverted 0
  while 1 {
    set driver [${side}_driver $net]
    if {[lindex $driver 0] ne "cell"} {
      set text [lindex $driver end]
      break
    }
    lassign $driver kind instance master_name pin inputs
    set master [$::db findMaster $master_name]
    if {[$master isSequential] || [$master getType] eq "BLOCK"} {
      set text [register_base $instance]/$pin
      break
    }
    set cell [sta::find_liberty_cell $master_name]
    if {[$cell is_buffer] || [$cell is_inverter]} {
      set inverted [expr {$inverted ^ [$cell is_inverter]}]
      set net [lindex $inputs 1]
      continue
    }
    set terms [lmap {input input_net} $inputs { string cat $input = [net_source $side $input_net] }]
    set text "[[$cell find_liberty_port $pin] function] ([join [lsort $terms] {, }])"
    break
  }
  if {$inverted} { set text "!$text" }
  dict set ::sources $key $text
  return $text
}

set sources [dict create]
foreach register $registers {
  set master [$db findMaster [dict get $new_cells $register]]
  set inst [find_instance $register]
  set pins [functional_pins $master]
  set database_pins [functional_pins [$inst getMaster]]
  set differ {}
  foreach pin [lsort -unique [concat $pins $database_pins]] {
    if {$pin ni $pins || $pin ni $database_pins} { lappend differ $pin }
  }
  if {[llength $differ] > 0} {
    set which [expr {[llength $differ] == 1 ? "pin $differ differs" : "pins $differ differ"}]
    error "functional eco: register $register is a [$master getName] in the patched netlist and a [[$inst getMaster] getName] in the database: $which"
  }
  set connections [dict get $new_connections $register]
  foreach pin $pins {
    if {$pin eq "D" || [[$master findMTerm $pin] getIoType] ne "INPUT"} continue
    set patched_source [expr {[dict exists $connections $pin] ? [net_source patched [dict get $connections $pin]] : "none"}]
    set database_source [net_source database [[$inst findITerm $pin] getNet]]
    if {$patched_source ne $database_source} {
      error "functional eco: register $register pin $pin is driven from $patched_source in the patched netlist and from $database_source in the database"
    }
  }
  puts "functional eco: register $register pins [join $pins] match"
}

# Trace each register's next-state cone back to registers, macros and ports
proc is_boundary {master_name} {
  set master [$::db findMaster $master_name]
  expr {[$master isSequential] || [$master getType] eq "BLOCK"}
}

set cone [dict create]
set boundary_nets [dict create]
set pending {}
foreach register $registers {
  set pins [dict get $new_connections $register]
  if {![dict exists $pins D]} { error "functional eco: register $register has no D pin" }
  lappend pending [dict get $pins D]
}
set visited [dict create]
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $visited $net]} continue
  dict set visited $net 1
  if {![dict exists $drivers $net]} { error "functional eco: net $net has no driver" }
  set driver [dict get $drivers $net]
  if {[lindex $driver 0] eq "port"} {
    dict set boundary_nets $net $driver
    continue
  }
  set instance [lindex $driver 1]
  if {[is_boundary [dict get $new_cells $instance]]} {
    dict set boundary_nets $net $driver
    continue
  }
  dict set cone $instance 1
  set master [$db findMaster [dict get $new_cells $instance]]
  foreach {pin input} [dict get $new_connections $instance] {
    if {[[$master findMTerm $pin] getIoType] eq "INPUT"} { lappend pending $input }
  }
}
puts "functional eco: the cones hold [dict size $cone] cells and [dict size $boundary_nets] boundary nets"

# Record each net's pins and each cell before the change
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  lsort $pins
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

# Open the incremental global route ahead of the edits
# Fill cells go first, so that the new cells find free sites.
remove_fillers
global_route -start_incremental

# Map the boundary nets onto the database
# An input port's loads hang on its input buffer, so the cone joins there.
proc database_net {driver} {
  set block $::block
  if {[lindex $driver 0] eq "port"} {
    set bterm [$block findBTerm [lindex $driver 1]]
    if {$bterm eq "NULL"} { set bterm [$block findBTerm [string map {[ \\[ ] \\]} [lindex $driver 1]]] }
    if {$bterm eq "NULL"} { error "functional eco: no port [lindex $driver 1] in the database" }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] in $::input_buffer_masters} {
      set buffer [[lindex $loads 0] getInst]
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
      }
    }
    return $net
  }
  lassign $driver kind instance pin
  set inst [find_instance $instance]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "functional eco: $instance has no pin $pin in the database" }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$::prefix\_[regsub -all {[^A-Za-z0-9_]} $instance _]_$pin"]
    $iterm connect $net
  }
  return $net
}

set input_buffer_masters {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[string match $buffer_pattern [$master getName]]} { lappend input_buffer_masters [$master getName] }
  }
}

set net_map [dict create]
dict for {net driver} $boundary_nets {
  dict set net_map $net [database_net $driver]
}

# Copy the cones
# New cells and nets take numbered names, since the patched netlist's names
# for gates and nets may already stand for other gates in the database.
set added {}
set index 0
foreach instance [lsort [dict keys $cone]] {
  set name "${prefix}_cell_$index"
  incr index
  set inst [odb::dbInst_create $block [$db findMaster [dict get $new_cells $instance]] $name]
  lappend added $inst
  foreach {pin net} [dict get $new_connections $instance] {
    if {![dict exists $net_map $net]} {
      dict set net_map $net [odb::dbNet_create $block "${prefix}_net_[dict size $net_map]"]
    }
    [$inst findITerm $pin] connect [dict get $net_map $net]
  }
}

# Move each changed register's D pin to its new cone
set dead_candidates {}
foreach register $registers {
  set inst [find_instance $register]
  set iterm [$inst findITerm D]
  set old [$iterm getNet]
  set new [dict get $net_map [dict get [dict get $new_connections $register] D]]
  if {$old eq $new} continue
  $iterm disconnect
  $iterm connect $new
  if {$old ne "NULL"} { lappend dead_candidates [$old getName] }
}

# Remove the gates left without loads
# A gate whose outputs all drive nothing goes, with the antenna diodes on
# them, unless it is a register, a macro or a physical cell, and its inputs
# are checked in turn.
proc is_diode {inst} {
  expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}
}

proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} { return 1 }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![is_diode [$iterm getInst]]} { return 1 }
  }
  return 0
}

proc remove_dead_net {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![is_diode $inst]} continue
    lappend ::removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}

set removed {}
while {[llength $dead_candidates] > 0} {
  set net [$block findNet [lindex $dead_candidates end]]
  set dead_candidates [lrange $dead_candidates 0 end-1]
  if {$net eq "NULL" || [has_loads $net]} continue
  set drivers_of_net {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers_of_net [$iterm getInst] }
  }
  foreach inst $drivers_of_net {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE"} continue
    set outputs {}
    set inputs {}
    foreach pin [$inst getITerms] {
      set pin_net [$pin getNet]
      if {$pin_net eq "NULL" || [$pin_net isSpecial]} continue
      if {[$pin isOutputSignal]} { lappend outputs $pin_net } else { lappend inputs [$pin_net getName] }
    }
    if {1 in [lmap output $outputs { has_loads $output }]} continue
    lappend removed [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
    foreach output $outputs { remove_dead_net $output }
    lappend dead_candidates {*}$inputs
  }
  if {[llength $drivers_of_net] == 0} { remove_dead_net $net }
}
puts "functional eco: [llength $added] cells added, [llength $removed] cells removed"
stage_time "patch" $start

# Place the new cells in free sites
# Each starts at the mean of the cells it joins. Every other cell is locked
# while the new ones are legalised, so that none of them moves.
set start [clock seconds]
proc mean_location {inst placed} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} continue
      lassign [$neighbour getLocation] nx ny
      incr x $nx
      incr y $ny
      incr count
    }
  }
  if {$count == 0} { return {} }
  list [expr {$x / $count}] [expr {$y / $count}]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} { dict set placed [$inst getName] 1 }
}
set unplaced $added
while {[llength $unplaced] > 0} {
  set still {}
  foreach inst $unplaced {
    set location [mean_location $inst $placed]
    if {$location eq {}} { lappend still $inst; continue }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  if {[llength $still] == [llength $unplaced]} { error "functional eco: [llength $still] new cells join no placed cell" }
  set unplaced $still
}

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
stage_time "placement" $start

# Find the nets to route again
# A net whose pins changed, or that joins a new cell, loses its wires.
proc changed_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $::before_pins $name] && [dict get $::before_pins $name] eq [net_pins $net]} continue
    lappend nets $net
  }
  return $nets
}

set rerouted [dict create]
foreach net [changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  dict set rerouted [$net getName] 1
}
puts "functional eco: [dict size $rerouted] nets to route again"

# Route the changed nets
# Antenna diodes are placed with the old cells still locked.
set start [clock seconds]
global_route -end_incremental -congestion_report_file $build/reports/functional_eco_congestion.rpt
repair_antennas $diode_cell -ratio_margin 30
foreach inst [$block getInsts] {
  if {![dict exists $before_cells [$inst getName]] && ![dict exists $new_names [$inst getName]]} {
    dict set new_names [$inst getName] 1
    lappend added $inst
  }
}
detailed_placement
foreach net [changed_nets] {
  if {[dict exists $rerouted [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  dict set rerouted [$net getName] 1
}
detailed_route -output_drc $build/reports/functional_eco_drc_router.rpt -droute_end_iter 64 -verbose 1
stage_time "routing" $start

# Fill the rows and connect the supplies
filler_placement $fill_cells
foreach inst $locked { $inst setPlacementStatus PLACED }
global_connect
check_placement -verbose

# Check that no cell of the start moved
# Fill cells only follow the free sites and are counted apart.
proc is_fill {master} { string match $::fill_pattern $master }
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name] || [is_fill [lindex [dict get $before_cells $name] 0]]} continue
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict get $before_cells $name] ne $now} { lappend moved $name }
}
if {[llength $moved] > 0} { error "functional eco: [llength $moved] cells of the start moved or changed: [lrange $moved 0 9]" }

# Check antennas and design rules
set antennas [check_antennas -report_file $build/reports/functional_eco_antennas.rpt]
drt::check_drc -output_file $build/reports/functional_eco_drc.rpt
set channel [open $build/reports/functional_eco_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "functional eco: $antennas antenna violations, $drc_count design rule violations"

# Write the change report
set fill_removed 0
set fill_added 0
set removed_cells {}
foreach {name entry} $before_cells {
  if {[$block findInst $name] ne "NULL"} continue
  if {[is_fill [lindex $entry 0]]} { incr fill_removed } else { lappend removed_cells "$name [lindex $entry 0]" }
}
set added_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $before_cells [$inst getName]]} continue
  if {[is_fill [[$inst getMaster] getName]]} { incr fill_added } else { lappend added_cells "[$inst getName] [[$inst getMaster] getName]" }
}
set channel [open $build/reports/functional_eco.txt w]
puts $channel "start $base/6_final.odb"
puts $channel "patched netlist $patched_netlist"
puts $channel "registers [llength $registers]"
foreach register $registers { puts $channel "register $register" }
puts $channel "cone cells [dict size $cone]"
puts $channel "boundary nets [dict size $boundary_nets]"
puts $channel "cells added [llength $added_cells]"
foreach line [lsort $added_cells] { puts $channel "added $line" }
puts $channel "cells removed [llength $removed_cells]"
foreach line [lsort $removed_cells] { puts $channel "removed $line" }
puts $channel "fill cells removed $fill_removed"
puts $channel "fill cells added $fill_added"
puts $channel "cells moved [llength $moved]"
puts $channel "nets rerouted [dict size $rerouted]"
foreach name [lsort [dict keys $rerouted]] { puts $channel "rerouted $name" }
puts $channel "antenna violations $antennas"
puts $channel "design rule violations $drc_count"
close $channel
puts "functional eco: [llength $added_cells] cells added, [llength $removed_cells] removed, [dict size $rerouted] nets routed again"

# Save
write_db $build/5_route.odb
write_def $build/5_route.def
