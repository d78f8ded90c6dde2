# Layout picture of a metal ECO

source flow/setup.tcl

# Read the final layout and the used spares
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $build/6_final.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set used {}
set nets {}
set channel [open $build/reports/metal_eco.txt]
foreach line [split [read $channel] \n] {
  if {[regexp {^used (\S+) .* net (\S+) drives} $line -> name net]} {
    lappend used $name
    lappend nets $net
  }
}
close $channel
if {[llength $used] == 0} { error "picture: the ECO report lists no used spare" }

# Show the cells without wiring and mark the new nets and used spares
# The selection draws the new nets' wires over the hidden layers, and the
# used spares are highlighted.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
foreach net $nets { select -type Net -name $net }
foreach name $used { select -type Inst -name $name -highlight 0 }

# Save the region of the used spares with a margin
set box {}
foreach name $used {
  set bbox [[$block findInst $name] getBBox]
  set edges [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  if {$box eq {}} { set box $edges; continue }
  set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
    [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
}
set margin [expr {120 * $dbu}]
set area [list [expr {double([lindex $box 0] - $margin) / $dbu}] [expr {double([lindex $box 1] - $margin) / $dbu}] \
  [expr {double([lindex $box 2] + $margin) / $dbu}] [expr {double([lindex $box 3] + $margin) / $dbu}]]
save_image -area $area -width 1200 $build/reports/6_final_metal.png
puts "picture: $build/reports/6_final_metal.png, [llength $used] used spares and [llength $nets] new nets marked, area $area um"
