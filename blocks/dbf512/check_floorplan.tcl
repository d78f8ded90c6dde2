# Floorplan rules of dbf512

# Check each macro's row and orientation
set strip 15.0
set track_period 6.9
set min_channel 35.0
set sram_spacing 60.0
set rows {
  north R0 {u_trk_ram0 u_trk_ram1 u_dst_ram0 u_dst_ram1}
  south MX {u_segbuf_ram2 u_segbuf_ram3 u_send_ram0 u_send_ram1}
  pair  R0 {u_segbuf_ram0 u_segbuf_ram1}
}

proc find_macro {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[$inst isBlock] && [string match "$name.*" [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] macros match $name"
    return "NULL"
  }
  return [lindex $found 0]
}

array set def_orient {R0 N MX FS}
foreach {side orient names} $rows {
  set before $failures
  set row($side) {}
  foreach name $names {
    set inst [find_macro $name]
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient} {
      fail "$name is placed $def_orient([$inst getOrient]), not $def_orient($orient)"
    }
    set gap ""
    if {$side eq "north"} {
      set gap [expr {$core_ury - [um [$box yMax]]}]
    } elseif {$side eq "south"} {
      set gap [expr {[um [$box yMin]] - $core_lly}]
    }
    if {$gap ne "" && ($gap < $strip - 0.005 || $gap > $strip + $track_period)} {
      fail [format "%s stands %.2f um from the %s core edge" $name $gap $side]
    }
    if {[llength $row($side)] > 0} {
      set space [um [expr {[$box xMin] - [[[lindex $row($side) end] getBBox] xMax]}]]
      if {$space < $sram_spacing - 0.005} {
        fail [format "%s stands %.2f um east of the macro before it in the %s row" $name $space $side]
      }
    }
    lappend row($side) $inst
  }
  if {$failures == $before} {
    pass "$side row: [join $names {, }], west to east, $def_orient($orient)"
  }
}

# Check the segment-buffer pair over the south row's first two macros
# Its port-0 edge faces theirs across the gap, which must stay short enough
# for the read data to reach the capture registers.
if {[llength $row(pair)] == 2 && [llength $row(south)] >= 2} {
  set before $failures
  foreach upper $row(pair) lower [lrange $row(south) 0 1] {
    set upper_box [$upper getBBox]
    set lower_box [$lower getBBox]
    if {[$upper_box xMin] != [$lower_box xMin]} {
      fail "[$upper getName] does not stand over [$lower getName]"
    }
    set gap [um [expr {[$upper_box yMin] - [$lower_box yMax]}]]
    if {$gap < 100.0 || $gap > 250.0} {
      fail [format "the segment-buffer gap above %s is %.2f um" [$lower getName] $gap]
    }
  }
  if {$failures == $before} {
    pass [format "segment-buffer pair over the south row, gap %.2f um" $gap]
  }
}

# Build the keep-outs
# Each keep-out is a channel between two macros of a row or of the pair, a
# north row end, an outer strip, or the east end of the south row. A channel
# runs from the core edge to the inner edge of the taller of its two macros.
set keep_outs {}
proc add_keep_out {label llx lly urx ury} {
  global keep_outs min_channel
  if {$urx - $llx < $min_channel - 0.005 && ![string match strip* $label]} {
    fail [format "%s is %.2f um wide" $label [expr {$urx - $llx}]]
  }
  lappend keep_outs [list $label [dbu $llx] [dbu $lly] [dbu $urx] [dbu $ury]]
}

if {[llength $row(north)] > 0} {
  set west $core_llx
  set west_inner $core_ury
  set gap "row end"
  foreach inst $row(north) {
    set box [$inst getBBox]
    set name [$inst getName]
    set inner [um [$box yMin]]
    add_keep_out "strip above $name" [um [$box xMin]] [um [$box yMax]] [um [$box xMax]] $core_ury
    add_keep_out "$gap west of $name" $west [expr {min($inner, $west_inner)}] [um [$box xMin]] $core_ury
    set west [um [$box xMax]]
    set west_inner $inner
    set gap channel
  }
  add_keep_out "row end east of $name" $west $inner $core_urx $core_ury
}

if {[llength $row(south)] > 0} {
  set west ""
  foreach inst $row(south) {
    set box [$inst getBBox]
    set name [$inst getName]
    set inner [um [$box yMax]]
    add_keep_out "strip below $name" [um [$box xMin]] $core_lly [um [$box xMax]] [um [$box yMin]]
    if {$west ne ""} {
      add_keep_out "channel west of $name" $west $core_lly [um [$box xMin]] [expr {max($inner, $west_inner)}]
    }
    set west [um [$box xMax]]
    set west_inner $inner
  }
  add_keep_out "row end east of $name" $west $core_lly [expr {$west + $min_channel}] $inner
}

if {[llength $row(pair)] == 2} {
  lassign $row(pair) west_macro east_macro
  set west_box [$west_macro getBBox]
  set east_box [$east_macro getBBox]
  add_keep_out "channel between [$west_macro getName] and [$east_macro getName]" \
    [um [$west_box xMax]] [um [$west_box yMin]] [um [$east_box xMin]] [um [$west_box yMax]]
}

# Check that no cell stands in a keep-out
set intruders 0
foreach inst [$block getInsts] {
  if {[$inst isBlock]} continue
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out label llx lly urx ury
    if {[$box xMin] < $urx && [$box xMax] > $llx && [$box yMin] < $ury && [$box yMax] > $lly} {
      if {$intruders < 10} { fail "[$inst getName] stands in the $label" }
      incr intruders
      break
    }
  }
}
if {$intruders == 0} {
  pass "no cell in [llength $keep_outs] channels, row ends and strips"
} else {
  fail "$intruders cells in channels, row ends or strips"
}

# Check each pin's edge and layer
set band_bottom $core_lly
foreach inst $row(south) { set band_bottom [expr {max($band_bottom, [um [[$inst getBBox] yMax]])}] }
set band_top $core_ury
foreach inst $row(north) { set band_top [expr {min($band_top, [um [[$inst getBBox] yMin]])}] }
set south_end $core_llx
foreach inst $row(south) { set south_end [expr {max($south_end, [um [[$inst getBBox] xMax]])}] }
set gap_bottom [um [[[lindex $row(south) 0] getBBox] yMax]]
set gap_top [um [[[lindex $row(pair) 0] getBBox] yMin]]
set third [expr {$core_width / 3}]
set clock_channel_west [um [[[lindex $row(south) 1] getBBox] xMax]]
set clock_channel_east [um [[[lindex $row(south) 2] getBBox] xMin]]

proc under_south_row {x} {
  foreach inst $::row(south) {
    set box [$inst getBBox]
    if {$x >= [um [$box xMin]] && $x <= [um [$box xMax]]} { return 1 }
  }
  return 0
}

proc pin_place {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return {}
}

set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set place [pin_place $bterm]
  if {[llength $place] == 0} {
    fail "pin $name is not placed"
    incr misplaced
    continue
  }
  lassign $place layer llx lly urx ury
  set x [um [expr {($llx + $urx) / 2}]]
  set y [um [expr {($lly + $ury) / 2}]]
  if {$llx <= [$die xMin]} {
    set edge west
  } elseif {$urx >= [$die xMax]} {
    set edge east
  } elseif {$lly <= [$die yMin]} {
    set edge south
  } elseif {$ury >= [$die yMax]} {
    set edge north
  } else {
    set edge inside
  }
  set problem ""
  switch -glob -- $name {
    in_* {
      if {$edge ne "west" || abs($y - ($gap_bottom + $gap_top) / 2) > 150} {
        set problem "not on the west edge level with the segment-buffer gap"
      }
    }
    cb_* - det_* {
      if {$edge ne "east" || $y < $band_bottom || $y > $band_top} { set problem "not on the east edge facing the band" }
    }
    ahb_* - fabric_rst_n - beam_rst_n - scan_en - scan_mode {
      if {$edge ne "south" || $x < $south_end} { set problem "not in the south-east corner" }
    }
    scan_in* - scan_out* {
      if {$edge ne "south" || [under_south_row $x] || ($x > $clock_channel_west && $x < $clock_channel_east)} {
        set problem "not in a free stretch of the south edge outside the clock channel"
      }
    }
    beam_clk - fabric_clk {
      if {$edge ne "south" || abs($x - ($core_llx + $core_urx) / 2) > $third / 2} {
        set problem "not near the middle of the south edge"
      }
    }
    default {
      set problem "has no edge assigned"
    }
  }
  if {$layer ni {met2 met3}} {
    append problem " on $layer"
  }
  if {$problem ne ""} {
    if {$misplaced < 10} { fail "pin $name ($edge, $layer) $problem" }
    incr misplaced
  }
}
if {$misplaced == 0} {
  pass "[llength [$block getBTerms]] pins on their edges, on met2 and met3"
} else {
  fail "$misplaced pins misplaced"
}
