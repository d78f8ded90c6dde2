# Macro placement of dbf

# Find the macros
proc find_macro {pattern master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[$inst isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $pattern"
  }
  set inst [lindex $found 0]
  if {[[$inst getMaster] getName] ne $master_name} {
    error "floorplan: [$inst getName] is a [[$inst getMaster] getName], not a $master_name"
  }
  return $inst
}

set small_sram sky130_sram_1kbyte_1rw1r_32x256_8
set large_sram sky130_sram_2kbyte_1rw1r_32x512_8
set north_row [list \
  [find_macro *u_segbuf_ram0* $small_sram] \
  [find_macro *u_segbuf_ram1* $small_sram] \
  [find_macro *u_trk_ram* $large_sram] \
  [find_macro *u_dst_ram* $large_sram]]
set south_row [list \
  [find_macro *u_segbuf_ram2* $small_sram] \
  [find_macro *u_segbuf_ram3* $small_sram] \
  [find_macro *u_send_ram* $large_sram]]

proc macro_width {inst} { expr {double([[$inst getMaster] getWidth]) / $::dbu} }
proc macro_height {inst} { expr {double([[$inst getMaster] getHeight]) / $::dbu} }

# Space the north row evenly
# The north row is the wider one, and its four macros share the spare width
# equally among the two row ends and the three channels. A channel carries a
# met4 strap pair, the port-1 tie-offs of the macros beside it and, in one
# south channel, the clock roots, which 35 um holds with room to spare.
set strip 15.0
set min_channel 35.0
set macro_total 0.0
foreach inst $north_row { set macro_total [expr {$macro_total + [macro_width $inst]}] }
set channel [expr {($core_width - $macro_total) / ([llength $north_row] + 1)}]
if {$channel < $min_channel} {
  error "floorplan: channels of $channel um are below $min_channel um"
}

set column_x {}
set x [expr {$core_llx + $channel}]
foreach inst $north_row {
  lappend column_x [expr {$core_llx + [snap_down [expr {$x - $core_llx}] $site_width]}]
  set x [expr {$x + [macro_width $inst] + $channel}]
}

# Set the row heights
# SRAMs whose top edge lies 0.8 um above a multiple of 6.9 um have routed
# cleanly on this kit where other offsets overflowed, so each row's outer edge
# (the macros' port-1 side) is put at the first such height that leaves at
# least 15 um to the core edge.
set track_period 6.9
set track_shift 0.8
set north_top [expr {[snap_down [expr {$core_ury - $strip - $track_shift}] $track_period] + $track_shift}]
set south_bottom [expr {[snap_up [expr {$core_lly + $strip - $track_shift}] $track_period] + $track_shift}]

# Place the macros
proc place_sram {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-32s %-4s at (%.2f, %.2f) size %.2f x %.2f" \
    [$inst getName] $orient $x $y [macro_width $inst] [macro_height $inst]]
}

foreach inst $north_row x $column_x {
  place_sram $inst $x [expr {$north_top - [macro_height $inst]}] R0
}
foreach inst $south_row x [lrange $column_x 0 [llength $south_row]-1] {
  place_sram $inst $x $south_bottom MX
}

# Keep the channels and strips free of cells
# A macro's halo reaches its neighbours or the core edge sideways and the core
# edge outwards, so the rows are cut over every channel, row end and strip.
# The south row's east end stops under the north row's last channel, which
# leaves the rest of the south-east corner to the logic.

# On the band side the halo keeps the first rail clear of the macro grid's
# halo, where the met4 straps end.
set band_gap [dbu 2.0]

proc set_halos {row left_limit right_limit outer_edge} {
  global band_gap
  set count [llength $row]
  for {set i 0} {$i < $count} {incr i} {
    set inst [lindex $row $i]
    set box [$inst getBBox]
    set left [expr {$i == 0 ? $left_limit : [[[lindex $row $i-1] getBBox] xMax]}]
    set right [expr {$i == $count - 1 ? $right_limit : [[[lindex $row $i+1] getBBox] xMin]}]
    set left [expr {[$box xMin] - $left}]
    set right [expr {$right - [$box xMax]}]
    if {$outer_edge > [$box yMax]} {
      odb::dbBox_create $inst $left $band_gap $right [expr {$outer_edge - [$box yMax]}]
    } else {
      odb::dbBox_create $inst $left [expr {[$box yMin] - $outer_edge}] $right $band_gap
    }
  }
}

set_halos $north_row [dbu $core_llx] [dbu $core_urx] [dbu $core_ury]
set_halos $south_row [dbu $core_llx] [[[lindex $north_row [llength $south_row]] getBBox] xMin] [dbu $core_lly]

foreach inst [concat $north_row $south_row] {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
}
