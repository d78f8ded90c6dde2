# Macro placement of dbf512

# Find the macros
proc find_macro {name master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[$inst isBlock] && [string match "$name.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $name"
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
  [find_macro u_trk_ram0 $large_sram] \
  [find_macro u_trk_ram1 $large_sram] \
  [find_macro u_dst_ram0 $large_sram] \
  [find_macro u_dst_ram1 $large_sram]]
set south_row [list \
  [find_macro u_segbuf_ram2 $small_sram] \
  [find_macro u_segbuf_ram3 $small_sram] \
  [find_macro u_send_ram0 $large_sram] \
  [find_macro u_send_ram1 $large_sram]]
set segbuf_pair [list \
  [find_macro u_segbuf_ram0 $small_sram] \
  [find_macro u_segbuf_ram1 $small_sram]]

proc macro_width {inst} { expr {double([[$inst getMaster] getWidth]) / $::dbu} }
proc macro_height {inst} { expr {double([[$inst getMaster] getHeight]) / $::dbu} }
proc row_width {row} {
  set total 0.0
  foreach inst $row { set total [expr {$total + [macro_width $inst]}] }
  return $total
}

# Space the north row
# The four beam-state macros take 40 um row ends and share the rest equally
# among the three channels, which keeps at least 60 um between SRAMs where
# the band's wires leave the channel mouths.
set strip 15.0
set min_channel 35.0
set sram_spacing 60.0
set north_end 40.0
set north_channel [expr {($core_width - [row_width $north_row] - 2 * $north_end) / ([llength $north_row] - 1)}]
if {$north_channel < $sram_spacing} {
  error "floorplan: north channels of $north_channel um are below $sram_spacing um"
}

proc column_places {row west spacing} {
  set places {}
  set x $west
  foreach inst $row {
    lappend places [expr {$::core_llx + [snap_up [expr {$x - $::core_llx}] $::site_width]}]
    set x [expr {[lindex $places end] + [macro_width $inst] + $spacing}]
  }
  return $places
}
set north_x [column_places $north_row [expr {$core_llx + $north_end}] $north_channel]

# Start the south row and the segment-buffer pair after the west strip
# The input logic stands in the strip beside the segment buffer, next to the
# in_* pins. The rest of the south edge, east of the row, is the corner of
# the bus slave, the register file and the south pins.
set west_strip 100.0
set south_x [column_places $south_row [expr {$core_llx + $west_strip}] $sram_spacing]
set pair_x [lrange $south_x 0 1]
set south_end [expr {[lindex $south_x end] + [macro_width [lindex $south_row end]]}]
if {$core_urx - $south_end < 300.0} {
  error "floorplan: the south-east corner is only [expr {$core_urx - $south_end}] um wide"
}

# Set the row heights
# SRAMs whose top edge lies 0.8 um above a multiple of 6.9 um have routed
# cleanly on this kit where other offsets overflowed, so each row's outer
# edge is put at the first such height that leaves at least 15 um to the
# core edge, and the segment-buffer pair's top edge on that grid too.
set track_period 6.9
set track_shift 0.8
set north_top [expr {[snap_down [expr {$core_ury - $strip - $track_shift}] $track_period] + $track_shift}]
set south_bottom [expr {[snap_up [expr {$core_lly + $strip - $track_shift}] $track_period] + $track_shift}]

# Open the segment-buffer gap
# The upper pair stands upright over the lower pair, so the port-0 edges of
# all four face one gap that holds the write packing and the capture
# registers. The read data leaves the macros after the falling edge, and
# dout0 may drive 27.56 fF, so the capture registers must lie within about
# 150 um of wire from each pin.
set pair_gap 190.0
set south_inner [expr {$south_bottom + [macro_height [lindex $south_row 0]]}]
set pair_height [macro_height [lindex $segbuf_pair 0]]
set pair_top [expr {[snap_up [expr {$south_inner + $pair_gap + $pair_height - $track_shift}] $track_period] + $track_shift}]
set pair_bottom [expr {$pair_top - $pair_height}]

# Place the macros
proc place_sram {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-32s %-4s at (%.2f, %.2f) size %.2f x %.2f" \
    [$inst getName] $orient $x $y [macro_width $inst] [macro_height $inst]]
}

foreach inst $north_row x $north_x {
  place_sram $inst $x [expr {$north_top - [macro_height $inst]}] R0
}
foreach inst $south_row x $south_x {
  place_sram $inst $x $south_bottom MX
}
foreach inst $segbuf_pair x $pair_x {
  place_sram $inst $x $pair_bottom R0
}

# Keep the channels and strips free of cells
# A row macro's halo reaches to its neighbours and outwards to the core edge.
# The north row's ends are cut to the core edge as well. The south row keeps
# a channel's width clear at its east end and leaves its west end open to the
# input logic. The pair's halo fills the channel between its two macros.
# Every other side keeps a small gap, so that the first rail stays clear of
# the macro grid's halo, where the met4 straps end.
set band_gap [dbu 2.0]
set keep_min_channel [dbu $min_channel]

proc set_halos {row left_limit right_limit outer_edge} {
  global band_gap
  set count [llength $row]
  for {set i 0} {$i < $count} {incr i} {
    set inst [lindex $row $i]
    set box [$inst getBBox]
    set left [expr {$i == 0 ? $left_limit : [[[lindex $row $i-1] getBBox] xMax]}]
    set right [expr {$i == $count - 1 ? $right_limit : [[[lindex $row $i+1] getBBox] xMin]}]
    set left [expr {$left eq "" ? $band_gap : [$box xMin] - $left}]
    set right [expr {$right eq "" ? $band_gap : $right - [$box xMax]}]
    if {$outer_edge eq ""} {
      odb::dbBox_create $inst $left $band_gap $right $band_gap
    } elseif {$outer_edge > [$box yMax]} {
      odb::dbBox_create $inst $left $band_gap $right [expr {$outer_edge - [$box yMax]}]
    } else {
      odb::dbBox_create $inst $left [expr {[$box yMin] - $outer_edge}] $right $band_gap
    }
  }
}

set south_east_end [expr {[[[lindex $south_row end] getBBox] xMax] + $keep_min_channel}]
set_halos $north_row [dbu $core_llx] [dbu $core_urx] [dbu $core_ury]
set_halos $south_row "" $south_east_end [dbu $core_lly]
set_halos $segbuf_pair "" "" ""

foreach inst [concat $north_row $south_row $segbuf_pair] {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
}
