# Layout picture of dbf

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

# Save the whole die
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
gui::fit
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] -width 2400 \
  $build/reports/$stage.png
puts "picture: $build/reports/$stage.png"
