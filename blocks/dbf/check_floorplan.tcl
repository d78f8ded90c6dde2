# Floorplan rules of dbf

# Check each macro's row and orientation
set strip 15.0
set track_period 6.9
set min_channel 35.0
set rows {
  north R0 {u_segbuf_ram0 u_segbuf_ram1 u_trk_ram u_dst_ram}
  south MX {u_segbuf_ram2 u_segbuf_ram3 u_send_ram}
}

proc find_macro {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[$inst isBlock] && [string match *$name* [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] macros match *$name*"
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
    if {$side eq "north"} {
      set gap [expr {$core_ury - [um [$box yMax]]}]
    } else {
      set gap [expr {[um [$box yMin]] - $core_lly}]
    }
    if {$gap < $strip - 0.005 || $gap > $strip + $track_period} {
      fail [format "%s stands %.2f um from the %s core edge" $name $gap $side]
    }
    if {[llength $row($side)] > 0 && [[[lindex $row($side) end] getBBox] xMax] >= [$box xMin]} {
      fail "$name is not east of the macro before it in the $side row"
    }
    lappend row($side) $inst
  }
  if {$failures == $before} {
    pass "$side row: [join $names {, }], west to east, $def_orient($orient)"
  }
}

# Build the keep-outs
# Each keep-out is a channel, a row end or an outer strip. A channel runs
# from the core edge to the inner edge of the taller of its two macros.
set keep_outs {}
proc add_keep_out {label llx lly urx ury} {
  global keep_outs min_channel
  if {$urx - $llx < $min_channel - 0.005 && ![string match strip* $label]} {
    fail [format "%s is %.2f um wide" $label [expr {$urx - $llx}]]
  }
  lappend keep_outs [list $label [dbu $llx] [dbu $lly] [dbu $urx] [dbu $ury]]
}

foreach side {north south} {
  set macros $row($side)
  if {[llength $macros] == 0} continue
  set west $core_llx
  set west_inner [expr {$side eq "north" ? $core_ury : $core_lly}]
  set gap "row end"
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {$side eq "north"} {
      set inner [um [$box yMin]]
      add_keep_out "strip above $name" [um [$box xMin]] [um [$box yMax]] [um [$box xMax]] $core_ury
      add_keep_out "$gap west of $name" $west [expr {min($inner, $west_inner)}] [um [$box xMin]] $core_ury
    } else {
      set inner [um [$box yMax]]
      add_keep_out "strip below $name" [um [$box xMin]] $core_lly [um [$box xMax]] [um [$box yMin]]
      add_keep_out "$gap west of $name" $west $core_lly [um [$box xMin]] [expr {max($inner, $west_inner)}]
    }
    set west [um [$box xMax]]
    set west_inner $inner
    set gap channel
  }
  if {$side eq "north"} {
    add_keep_out "row end east of $name" $west $inner $core_urx $core_ury
  } else {
    add_keep_out "row end east of $name" $west $core_lly [expr {$west + $min_channel}] $inner
  }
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
set third [expr {$core_width / 3}]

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
      if {$edge ne "west" || $y < $band_bottom || $y > $band_top} { set problem "not at mid-height on the west edge" }
    }
    cb_* - det_* {
      if {$edge ne "east"} { set problem "not on the east edge" }
    }
    ahb_* - fabric_rst_n {
      if {$edge ne "south" || $x < $south_end} { set problem "not in the south-east corner" }
    }
    beam_clk - fabric_clk {
      if {$edge ne "south" || abs($x - ($core_llx + $core_urx) / 2) > $third / 2} {
        set problem "not near the middle of the south edge"
      }
    }
    beam_rst_n - scan_* {
      if {$edge ne "south"} { set problem "not on the south edge" }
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
