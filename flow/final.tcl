# Final database, netlist and GDS of dbf

source flow/setup.tcl

# Read the routed layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $build/5_route.odb

# Write the database, DEF and netlist
# The netlist holds the scan chains and leaves out the taps and fill cells,
# which have no logic.
write_db $build/6_final.odb
write_def $build/6_final.def
set physical_cells [list $tap_cell]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sky130_fd_sc_hd__fill_* [$master getName]]} { lappend physical_cells [$master getName] }
  }
}
write_verilog -remove_cells $physical_cells $build/6_final.v

# Merge the cell and SRAM layouts into the GDS
# KLayout reads the DEF with every LEF given by its full path, so the vias
# and pins do not depend on the folder it runs in.
set status [catch {
  exec klayout -zz -r flow/merge_gds.py \
    -rd layout_def=$build/6_final.def \
    -rd lef_files=[join [concat [list $tech_lef] $cell_lefs $macro_lefs] ,] \
    -rd gds_files=[join [concat [list $cell_gds] $macro_gds] ,] \
    -rd gds_out=$build/6_final.gds >@ stdout 2>@ stderr
} message]
if {$status} {
  error "final: the GDS merge failed: $message"
}
puts "final: wrote $build/6_final.gds"
