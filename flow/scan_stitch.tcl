# Scan chain stitch

set dbu [$block getDbUnitsPerMicron]
lassign $scan_pins scan_data_pin scan_enable_pin

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

# Trace a clock pin back to its port
# The trace passes clock gates by their clock input and buffers and inverters
# by their only input.
proc clock_port {net} {
  global clock_of_net
  if {[info exists clock_of_net($net)]} { return $clock_of_net($net) }
  set bterms [$net getBTerms]
  if {[llength $bterms] > 0} {
    set port [[lindex $bterms 0] getName]
  } else {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { error "scan stitch: clock net [$net getName] has no driver" }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
    }
    set clock_input [$inst findITerm CLK]
    if {$clock_input ne "NULL"} {
      set port [clock_port [$clock_input getNet]]
    } elseif {[llength $inputs] == 1} {
      set port [clock_port [[lindex $inputs 0] getNet]]
    } else {
      error "scan stitch: cannot trace the clock through [$inst getName]"
    }
  }
  set clock_of_net($net) $port
  return $port
}

proc is_scan_flop {inst} {
  expr {[$inst findITerm $::scan_data_pin] ne "NULL" && [$inst findITerm $::scan_enable_pin] ne "NULL"}
}

proc clock_pin {inst} {
  foreach name {CLK CLK_N} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  error "scan stitch: [$inst getName] has no clock pin"
}

# Sort the flops by clock domain
set domains [lsort -unique [lmap chain $scan_chains { lindex $chain 2 }]]
foreach domain $domains { set flops($domain) {} }
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set port [clock_port [[clock_pin $inst] getNet]]
  if {![info exists flops($port)]} {
    error "scan stitch: [$inst getName] is clocked from $port"
  }
  lappend flops($port) $inst
}

# Find the first stage of every synchroniser
# A flop is taken for a first stage when its data comes from the other clock
# domain or from a tie cell (as in the reset synchroniser), or when it belongs
# to a synchroniser by name and its data does not come from the same
# synchroniser. No chain may end on one.
proc group_of {name} {
  regsub {[./][^./]*$} $name {} group
  expr {$group eq $name ? "" : $group}
}

set domain_of [dict create]
foreach domain $domains {
  foreach inst $flops($domain) { dict set domain_of $inst $domain }
}

proc is_tie {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return 0 }
  }
  return 1
}

# Walk back through buffers and inverters
# Timing-driven placement may put an inverter pair between a tie cell and the
# flop that it feeds.
proc data_source {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} { return "NULL" }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
  }
  if {[llength $inputs] == 1 && [$inst findITerm CLK] eq "NULL" && [$inst findITerm CLK_N] eq "NULL"} {
    return [data_source [[lindex $inputs 0] getNet]]
  }
  return $inst
}

proc is_first_stage {inst} {
  global domain_of
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} { return 1 }
  set source [data_source $data]
  if {$source eq "NULL"} { return 1 }
  if {[is_tie $source]} { return 1 }
  if {[dict exists $domain_of $source] && [dict get $domain_of $source] ne [dict get $domain_of $inst]} {
    return 1
  }
  set name [$inst getName]
  expr {[string match -nocase *sync* $name] &&
        (![dict exists $domain_of $source] || [group_of [$source getName]] ne [group_of $name])}
}

set first_stages [dict create]
foreach domain $domains {
  foreach inst $flops($domain) {
    if {[is_first_stage $inst]} { dict set first_stages [$inst getName] 1 }
  }
}
puts "scan stitch: [dict size $first_stages] flops may not end a chain"

# Order flops along a U
source flow/scan_order.tcl

# Keep a chain from ending on a first stage
proc fix_end {chain} {
  global first_stages
  set last [expr {[llength $chain] - 1}]
  for {set i $last} {$i >= 0} {incr i -1} {
    if {![dict exists $first_stages [[lindex $chain $i] getName]]} break
  }
  if {$i < 0} { error "scan stitch: a chain holds only synchroniser first stages" }
  if {$i != $last} {
    set keep [lindex $chain $i]
    set chain [lreplace $chain $i $i]
    lappend chain $keep
  }
  return $chain
}

# Split each domain into slices of equal count from west to east
# A domain's slices go to its chains in the order that the settings list them.
foreach domain $domains {
  set sorted($domain) [lsort -integer -index 1 [placed_items $flops($domain)]]
  set domain_chains($domain) [llength [lsearch -all -exact -index 2 $scan_chains $domain]]
  set taken($domain) 0
}
set chains {}
foreach chain $scan_chains {
  set domain [lindex $chain 2]
  set count [llength $sorted($domain)]
  set slices $domain_chains($domain)
  set first [expr {$taken($domain) * $count / $slices}]
  set last [expr {($taken($domain) + 1) * $count / $slices - 1}]
  incr taken($domain)
  lappend chains [fix_end [order_along_u [lrange $sorted($domain) $first $last]]]
}

# Drive a scan output from a chain's last flop
# The synthesized tie to 0 and its buffer are removed once they drive
# nothing else.
proc drop_if_unused {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
        [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    if {[$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      odb::dbNet_destroy $net
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [driver_of $net]
    if {$driver ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      drop_if_unused [$driver getInst]
    }
  }
}

set buffer_master [[ord::get_db] findMaster $scan_out_buffer]
proc drive_scan_out {index port_name flop} {
  global block buffer_master
  set port [$block findBTerm $port_name]
  set base [regsub {\[.*$} $port_name ""]
  set port_net [$port getNet]
  set driver [driver_of $port_net]
  if {[llength [$port_net getITerms]] + [llength [$port_net getBTerms]] == 2 && $driver ne "NULL"} {
    set inst [$driver getInst]
    $driver disconnect
    drop_if_unused $inst
  } else {
    $port disconnect
    set port_net [odb::dbNet_create $block "${base}_net_$index"]
    $port connect $port_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "${base}_buffer_$index"]
  [$buffer findITerm A] connect [[$flop findITerm Q] getNet]
  [$buffer findITerm X] connect $port_net
  set box [$flop getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

proc port_centre {name} {
  set pins [[$::block findBTerm $name] getBPins]
  if {[llength $pins] == 0} { error "scan stitch: port $name is not placed" }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc flop_centre {flop} {
  set box [$flop getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc manhattan {from to} {
  expr {double(abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) / $::dbu}
}

# Begin and end each chain at its ports
# With the setting scan_ends_at_ports, a chain begins at the flop of its
# slice nearest its scan input and ends at the flop nearest its scan output
# that may end a chain. The flops between keep their order along the U, run
# in the direction that joins them to the two ends with less wire.
proc nearest_flop {flops point excluded} {
  set best ""
  foreach flop $flops {
    if {[dict exists $excluded [$flop getName]]} continue
    set distance [manhattan $point [flop_centre $flop]]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $flop
    }
  }
  if {$best eq ""} { error "scan stitch: no flop may end the chain" }
  return $nearest
}

if {$scan_ends_at_ports} {
  for {set i 0} {$i < [llength $chains]} {incr i} {
    lassign [lindex $scan_chains $i] scan_input scan_output
    set chain [lindex $chains $i]
    set first [nearest_flop $chain [port_centre $scan_input] {}]
    set last [nearest_flop $chain [port_centre $scan_output] [dict merge $first_stages [dict create [$first getName] 1]]]
    set between {}
    foreach flop $chain {
      if {$flop ne $first && $flop ne $last} { lappend between $flop }
    }
    if {[llength $between] > 1} {
      set forward [expr {[manhattan [flop_centre $first] [flop_centre [lindex $between 0]]] +
                         [manhattan [flop_centre [lindex $between end]] [flop_centre $last]]}]
      set backward [expr {[manhattan [flop_centre $first] [flop_centre [lindex $between end]]] +
                          [manhattan [flop_centre [lindex $between 0]] [flop_centre $last]]}]
      if {$backward < $forward} { set between [lreverse $between] }
    }
    lset chains $i [concat [list $first] $between [list $last]]
  }
  puts "scan stitch: each chain begins and ends at the flops of its slice nearest its ports"
}

# Stitch the chains
set report [open $build/reports/scan_chains.txt w]
puts $report "# chain index instance, one line a flop, scan input to scan output"
for {set i 0} {$i < [llength $chains]} {incr i} {
  set chain [lindex $chains $i]
  lassign [lindex $scan_chains $i] scan_input scan_output clock
  puts $report "chain $i clock $clock length [llength $chain] in $scan_input out $scan_output"
  set previous [[$block findBTerm $scan_input] getNet]
  set position 0
  set length 0
  set last_centre {}
  foreach flop $chain {
    set box [$flop getBBox]
    set centre [list [$box xCenter] [$box yCenter]]
    if {[llength $last_centre]} {
      set length [expr {$length + abs([lindex $centre 0] - [lindex $last_centre 0]) +
                        abs([lindex $centre 1] - [lindex $last_centre 1])}]
    }
    set last_centre $centre
    set scan_data [$flop findITerm $scan_data_pin]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$flop findITerm Q] getNet]
    puts $report "$i $position [string map {\\ {}} [$flop getName]]"
    incr position
  }
  drive_scan_out $i $scan_output [lindex $chain end]
  puts [format "scan stitch: chain %d (%s) %d flops, %.1f mm between flops" $i $clock [llength $chain] [expr {$length / $dbu / 1000.0}]]
}
close $report

# Report how far each chain ends from its ports
set longest 0.0
for {set i 0} {$i < [llength $chains]} {incr i} {
  set chain [lindex $chains $i]
  lassign [lindex $scan_chains $i] scan_input scan_output
  set in_distance [manhattan [port_centre $scan_input] [flop_centre [lindex $chain 0]]]
  set out_distance [manhattan [flop_centre [lindex $chain end]] [port_centre $scan_output]]
  set longest [expr {max($longest, $in_distance, $out_distance)}]
  set x_sum 0.0
  foreach flop $chain { set x_sum [expr {$x_sum + [lindex [flop_centre $flop] 0]}] }
  puts [format "scan stitch: chain %d in %.1f um, out %.1f um from its ports, slice centre at x %.0f um" \
    $i $in_distance $out_distance [expr {$x_sum / [llength $chain] / $dbu}]]
}
puts [format "scan stitch: longest %.1f um from a chain end to its port" $longest]
