# Layout picture of a functional ECO

source flow/setup.tcl

# Read the layout after the ECO
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $build/6_final.def

# Show the cells without wiring and mark the new ones
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco"}]
select -type Inst -name "${prefix}_*" -highlight 0

# Save the region of the new cells with a margin
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set box {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match "${prefix}_*" [$inst getName]]} continue
  set bbox [$inst getBBox]
  set edges [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  if {$box eq {}} { set box $edges; continue }
  set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
    [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
}
if {$box eq {}} { error "picture: no cell named ${prefix}_*" }
set margin [expr {30 * $dbu}]
set area [list [expr {double([lindex $box 0] - $margin) / $dbu}] [expr {double([lindex $box 1] - $margin) / $dbu}] \
  [expr {double([lindex $box 2] + $margin) / $dbu}] [expr {double([lindex $box 3] + $margin) / $dbu}]]
save_image -area $area -width 1600 $build/reports/6_final_eco.png
puts "picture: $build/reports/6_final_eco.png, area $area um"
