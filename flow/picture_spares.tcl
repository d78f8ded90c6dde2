# Layout picture of the spare clusters

source flow/setup.tcl

# Read the final layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $build/6_final.def

# Show the cells without wiring and mark the spares
# Decaps fill the free rows, so the logic shows darker than the space
# around it.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set spares [select -type Inst -name "spare_*" -highlight 0]
if {$spares == 0} { error "picture: no cell named spare_*" }

# Save the whole die
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] -width 2400 \
  $build/reports/6_final_spares.png
puts "picture: $build/reports/6_final_spares.png, $spares spare cells marked"
