# Layout picture

source flow/setup.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]

# Read the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $build/$stage.def

# Show cells, macros and keep-outs without wiring
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible true

# Show the signal layers of a routed stage
# The supply nets stay hidden, since their straps would cover the die.
if {[regexp {^[56]_} $stage]} {
  foreach layer [layer_range {*}$signal_layers] { gui::set_display_controls "Layers/$layer" visible true }
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}

# Save the whole die
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
gui::fit
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] -width 2400 \
  $build/reports/$stage.png
puts "picture: $build/reports/$stage.png"
