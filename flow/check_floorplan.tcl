# Floorplan check of dbf

source flow/setup.tcl

set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build/3_place.def"}]
puts "check: reading $def"
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "check: FAIL $message"
  incr failures
}

proc pass {message} { puts "check: ok   $message" }
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }

# Find the core inside the pin margin
set die [$block getDieArea]
set margin_x [expr {([um [$die dx]] - $core_width) / 2}]
set margin_y [expr {([um [$die dy]] - $core_height) / 2}]
if {$margin_x < 0 || $margin_x > 20 || $margin_y < 0 || $margin_y > 20} {
  fail [format "die %.2f x %.2f um leaves margins of %.2f and %.2f um around the core" \
    [um [$die dx]] [um [$die dy]] $margin_x $margin_y]
  set margin_x 0.0
  set margin_y 0.0
} else {
  pass [format "die %.2f x %.2f um, core %.0f x %.0f um" [um [$die dx]] [um [$die dy]] $core_width $core_height]
}
set core_llx [expr {[um [$die xMin]] + $margin_x}]
set core_lly [expr {[um [$die yMin]] + $margin_y}]
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]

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

set macro_count 0
foreach inst [$block getInsts] {
  if {[$inst isBlock]} { incr macro_count }
}
if {$macro_count != 7} { fail "$macro_count macros, not 7" }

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

# Check the supply pins
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supplies }
  }
}
if {$open_supplies > 0} {
  fail "$open_supplies supply pins are on no net"
} else {
  pass "every supply pin is on a net"
}

# Check utilisation
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match *fill* [$master getName]] && ![string match *decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilisation [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set target 48.0
set message [format "utilisation %.2f%% (cells and taps %.0f um2, macros %.0f um2)" $utilisation $cell_area $macro_area]
if {$utilisation >= $target} {
  fail "$message, target below $target%"
} else {
  pass $message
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

# Trace nets through buffers and inverters
proc is_scan_flop {inst} {
  expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}
}

proc single_path {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
    if {[$iterm isOutputSignal]} { lappend outputs $iterm }
  }
  if {[llength $inputs] == 1 && [llength $outputs] == 1} { return [lindex $outputs 0] }
  return "NULL"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

proc source_port {net} {
  global port_of_net
  if {[info exists port_of_net($net)]} { return $port_of_net($net) }
  set port ""
  if {[llength [$net getBTerms]] > 0} {
    set port [[lindex [$net getBTerms] 0] getName]
  } else {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set clock [$inst findITerm CLK]
      if {$clock ne "NULL" && ![is_scan_flop $inst]} {
        set port [source_port [$clock getNet]]
      } elseif {[single_path $inst] ne "NULL"} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set port [source_port [$iterm getNet]] }
        }
      }
    }
  }
  set port_of_net($net) $port
  return $port
}

proc scan_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD" && [is_scan_flop $inst]} {
      lappend found [list flop $inst]
    } elseif {![is_scan_flop $inst]} {
      set output [single_path $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set found [concat $found [scan_loads [$output getNet]]]
      }
    }
  }
  return $found
}

# Find the first stage of every synchroniser
proc group_of {name} {
  regsub {[./][^./]*$} $name {} group
  expr {$group eq $name ? "" : $group}
}

proc flop_domain {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} { set clock [$inst findITerm CLK_N] }
  source_port [$clock getNet]
}

proc is_tie {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return 0 }
  }
  return 1
}

proc first_stage {inst} {
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} { return 1 }
  set driver [driver_of $data]
  if {$driver eq "NULL"} { return 1 }
  set source [$driver getInst]
  if {[is_tie $source]} { return 1 }
  set flop_source [is_scan_flop $source]
  if {$flop_source && [flop_domain $source] ne [flop_domain $inst]} { return 1 }
  set name [$inst getName]
  expr {[string match -nocase *sync* $name] && (!$flop_source || [group_of [$source getName]] ne [group_of $name])}
}

# Check the eight chains
set scan_flops 0
set unenabled 0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  incr scan_flops
  set enable [[$inst findITerm SCE] getNet]
  if {$enable eq "NULL" || [source_port $enable] ne "scan_en"} { incr unenabled }
}
if {$unenabled > 0} {
  fail "$unenabled scan flops have no scan_en on SCE"
} else {
  pass "scan_en drives SCE of all $scan_flops scan flops"
}

set chained 0
set lengths {}
for {set i 0} {$i < 8} {incr i} {
  set domain [expr {$i == 7 ? "fabric_clk" : "beam_clk"}]
  set bterm [$block findBTerm "scan_in\[$i\]"]
  if {$bterm eq "NULL"} {
    fail "scan_in\[$i\] is missing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last "NULL"
  set crossings 0
  set ending ""
  while {$length <= $scan_flops} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set ending "[llength $loads] scan loads after [expr {$last eq "NULL" ? "scan_in\[$i\]" : [$last getName]}]"
      break
    }
    lassign [lindex $loads 0] kind item
    if {$kind eq "port"} {
      set ending $item
      break
    }
    set last $item
    incr length
    if {[flop_domain $last] ne $domain} { incr crossings }
    set net [[$last findITerm Q] getNet]
  }
  incr chained $length
  lappend lengths $length
  if {$ending ne "scan_out\[$i\]"} {
    fail "chain $i ends at $ending, not scan_out\[$i\]"
  } elseif {$crossings > 0} {
    fail "chain $i holds $crossings flops outside $domain"
  } elseif {$last ne "NULL" && [first_stage $last]} {
    fail "chain $i ends on the synchroniser stage [$last getName]"
  } else {
    pass "chain $i: $length flops of $domain, scan_in\[$i\] to scan_out\[$i\]"
  }
}
set beam_lengths [lrange $lengths 0 6]
if {[llength $beam_lengths] == 7 &&
    [tcl::mathfunc::max {*}$beam_lengths] - [tcl::mathfunc::min {*}$beam_lengths] > 1} {
  fail "beam chains are unbalanced: $beam_lengths"
}
if {$chained != $scan_flops} {
  fail "[expr {$scan_flops - $chained}] of $scan_flops scan flops are in no chain"
}

# Check the signal layers
set top_level [[[ord::get_db_tech] findLayer met4] getRoutingLevel]
set highest [lindex $signal_layers end]
set max_level [[[ord::get_db_tech] findLayer $highest] getRoutingLevel]
if {$max_level > $top_level} {
  fail "the settings route signals up to $highest, above met4"
} else {
  pass "signals route on [join $signal_layers { to }]"
}

if {$failures > 0} {
  puts "check: $failures failures in $def"
  exit 1
}
puts "check: floorplan of $def passes"
