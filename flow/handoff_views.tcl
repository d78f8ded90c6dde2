# Hand-off views

source flow/setup.tcl

set handoff $build/handoff
file mkdir $handoff
foreach path [list $build/6_final.odb $build/6_final.gds] {
  if {![file exists $path]} {
    puts "handoff: FAIL, $path is missing"
    exit 1
  }
}

# Read the routed layout
puts "handoff: reading $build/6_final.odb"
read_db $build/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Copy the GDS with every pin shape also on the drawing datatype
# Pin shapes on the pin datatype alone leave the top's wires open in the sign-off
# decks. The final merge copies them already, so this only fills gaps.
puts "handoff: copying the GDS"
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set gds_script {
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
missing = 0
pins = 0
pin_datatype, drawing_datatype = int(sys.argv[3]), int(sys.argv[4])
for number in sorted({int(item) for item in sys.argv[5].split(",")}):
    source = layout.find_layer(number, pin_datatype)
    if source is None:
        continue
    shapes = db.Region(top.shapes(source))
    pins += shapes.count()
    target = layout.layer(number, drawing_datatype)
    gaps = shapes - db.Region(top.shapes(target))
    missing += gaps.count()
    for polygon in gaps.each():
        top.shapes(target).insert(polygon)
layout.write(sys.argv[2])
print(f"{top.name} {pins} {missing}")
}
set metal_numbers [join [lmap {name numbers} $gds_metals { lindex $numbers 0 }] ,]
set status [catch {exec $python - $build/6_final.gds $handoff/$design.gds [dict get $gds_datatypes pin] \
  [dict get $gds_datatypes drawing] $metal_numbers << $gds_script 2>@ stderr} result]
if {$status || [scan [lindex [split [string trim $result] \n] end] "%s %d %d" top_cell pin_shapes copied] != 3} {
  puts "handoff: FAIL, the GDS copy failed: $result"
  exit 1
}
if {$top_cell ne $design || $pin_shapes == 0} {
  puts "handoff: FAIL, the GDS top cell $top_cell holds $pin_shapes pin shapes"
  exit 1
}
puts "handoff: wrote $handoff/$design.gds, $pin_shapes pin shapes, $copied copied to the drawing datatype"

# Write the abstract
# Every layer up to the highest signal layer is blocked over the whole block.
# The straps above are the supply pins, which the chip grid joins, so their
# layer carries no obstruction of its own.
set blocked_layers [layer_range [lindex $routing_layers 0] [lindex $signal_layers end]]
write_abstract_lef -bloat_occupied_layers $handoff/abstract_full.lef
set channel [open $handoff/abstract_full.lef]
set lines [split [read $channel] \n]
close $channel
set kept {}
set section ""
set skipping 0
set dropped 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} { set section obs }
  if {$section eq "obs" && [regexp {^\s*END\s*$} $line]} { set section "" ; set skipping 0 }
  if {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set skipping [expr {$layer ni $blocked_layers}]
    if {$skipping} { incr dropped }
  }
  if {!$skipping} { lappend kept $line }
}
set channel [open $handoff/$design.lef w]
puts -nonewline $channel [join $kept \n]
close $channel
file delete $handoff/abstract_full.lef
puts "handoff: wrote $handoff/$design.lef, $dropped obstruction layers above [lindex $blocked_layers end] left out"

# List the signal pins by layer and side for the read-back
set die [$block getDieArea]
set channel [open $handoff/pins.txt w]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set side ""
      if {[$box xMin] <= [$die xMin]} { set side W }
      if {[$box xMax] >= [$die xMax]} { set side E }
      if {[$box yMin] <= [$die yMin]} { set side S }
      if {[$box yMax] >= [$die yMax]} { set side N }
      puts $channel [format "%s %s %s %s" [$bterm getName] [string tolower [$bterm getIoType]] \
        [[$box getTechLayer] getName] [expr {$side eq "" ? "-" : $side}]]
    }
  }
}
close $channel

# Write the netlists
# The logical netlist leaves out taps, fill and decap cells, which have no
# logic. The physical one keeps them with their supply pins, for LVS.
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {$name eq $tap_cell || [string match $fill_pattern $name] || [string match $decap_pattern $name]} {
      lappend physical_cells $name
    }
  }
}
write_verilog -remove_cells $physical_cells $handoff/$design.v
write_verilog -include_pwr_gnd $handoff/${design}_physical.v
puts "handoff: wrote $handoff/$design.v and $handoff/${design}_physical.v"

# Write a top that holds the block alone, for the read-back
set ports [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set index ""
  regexp {^(.*)\[([0-9]+)\]$} $name -> name index
  dict lappend ports $name [list [string tolower [$bterm getIoType]] $index]
}
set channel [open $handoff/${design}_top.v w]
puts $channel "module ${design}_top ([join [dict keys $ports] {, }]);"
dict for {name bits} $ports {
  set direction [lindex $bits 0 0]
  set indices [lsearch -all -inline -not [lmap bit $bits { lindex $bit 1 }] ""]
  if {[llength $indices]} {
    set indices [lsort -integer $indices]
    puts $channel "  $direction \[[lindex $indices end]:[lindex $indices 0]\] $name;"
  } else {
    puts $channel "  $direction $name;"
  }
}
set connections [lmap name [dict keys $ports] { string cat ".$name" "($name)" }]
puts $channel "  $design u_$design ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

# Copy the parasitics of each corner
# They come from the flow's extraction of the final layout, which is the one
# that sign-off runs.
foreach corner $corners {
  set source $build/5_eco_$corner.spef
  if {![file exists $source]} {
    puts "handoff: FAIL, $source is missing"
    exit 1
  }
  file copy -force $source $handoff/${design}_$corner.spef
  puts "handoff: wrote $handoff/${design}_$corner.spef"
}
