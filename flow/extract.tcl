# Routed extraction

source flow/setup.tcl
set stage $::env(STAGE)

# Read the routed layout from DEF
# The extraction runs in the open tool that sign-off extracts with. The
# router's own extractor gave 10% more wire capacitance on this block.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $build/$stage.def

# Give the cuts their resistance
# The flow's technology abstract has none, so vias would count as shorts.
source $cut_resistance_file
foreach via [array names cut_resistance] {
  [[ord::get_db_tech] findLayer $via] setResistance $cut_resistance($via)
}

# Extract each corner
foreach corner $corners {
  set start [clock seconds]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $extraction_rules($corner)
  write_spef $build/${stage}_$corner.spef
  puts "extract: $stage at $corner_kit($corner) took [expr {[clock seconds] - $start}] s"
}
