# Floorplan

source flow/setup.tcl
set start [clock seconds]

# Read views and netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $liberty($slow_corner) { read_liberty $lib }
read_verilog $synth_netlist
link_design $design
set_thread_count $threads
file mkdir $build/reports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set row_site [$lib findSite $site]
  if {$row_site ne "NULL"} break
}
set site_width [expr {double([$row_site getWidth]) / $dbu}]
set row_height [expr {double([$row_site getHeight]) / $dbu}]

proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }
proc dbu {microns} { expr {round($microns * $::dbu)} }

# Size core and die
# The die adds a pin margin of about 10 um on each side, rounded up to whole
# sites and rows so that rows and tracks start on the same grid.
set margin_x [snap_up 10.0 $site_width]
set margin_y [snap_up 10.0 $row_height]
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_width [expr {$core_urx + $margin_x}]
set die_height [expr {$core_ury + $margin_y}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
make_tracks
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um from (%.2f, %.2f)" \
  $die_width $die_height $core_width $core_height $core_llx $core_lly]

# Place the macros
source $block_dir/floorplan.tcl

# Cut rows and insert taps
tapcell -distance 14 -tapcell_master $tap_cell

# Swap in scan flops, place pins, build the grid
# The constraints are read after the swap, which replaces the flops that
# their exceptions name.
source flow/scan_swap.tcl
read_sdc $sdc_func
source $block_dir/pins.tcl
source $block_dir/pdn.tcl

# Save
report_design_area
puts "floorplan: took [expr {[clock seconds] - $start}] s"
write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
