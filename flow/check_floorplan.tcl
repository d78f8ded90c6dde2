# Floorplan and scan check

source flow/setup.tcl

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_place"}]
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build/$stage.def"}]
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

# Count the macros
set macro_count 0
foreach inst [$block getInsts] {
  if {[$inst isBlock]} { incr macro_count }
}
set sram_count [array size sram_instances]
if {$macro_count != $sram_count} { fail "$macro_count macros, not $sram_count" }

# Check the block's macro rows, keep-outs and pin edges
source $floorplan_check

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
  } elseif {![string match $fill_pattern [$master getName]] && ![string match $decap_pattern [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilisation [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set message [format "utilisation %.2f%% (cells and taps %.0f um2, macros %.0f um2)" $utilisation $cell_area $macro_area]
if {$stage eq "3_place"} {
  if {$utilisation >= $utilisation_target} {
    fail "$message, target below $utilisation_target%"
  } else {
    pass $message
  }
} else {
  # Hold a routed layout to the window, since the tree and repair buffers
  # come after placement
  lassign $utilisation_window low high
  if {$utilisation < $low || $utilisation > $high} {
    fail "$message, outside the routed window $low% to $high%"
  } else {
    pass "$message, routed window $low% to $high%"
  }
}

# Trace nets through buffers and inverters
lassign $scan_pins scan_data_pin scan_enable_pin
set scan_outputs [lmap chain $scan_chains { lindex $chain 1 }]

proc is_scan_flop {inst} {
  expr {[$inst findITerm $::scan_data_pin] ne "NULL" && [$inst findITerm $::scan_enable_pin] ne "NULL"}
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
    if {[$bterm getName] in $::scan_outputs} { lappend found [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq $::scan_data_pin && [is_scan_flop $inst]} {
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

# Check the chains
set scan_flops 0
set unenabled 0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  incr scan_flops
  set enable [[$inst findITerm $scan_enable_pin] getNet]
  if {$enable eq "NULL" || [source_port $enable] ne $scan_enable} { incr unenabled }
}
if {$unenabled > 0} {
  fail "$unenabled scan flops have no $scan_enable on $scan_enable_pin"
} else {
  pass "$scan_enable drives $scan_enable_pin of all $scan_flops scan flops"
}

set chained 0
set lengths [dict create]
for {set i 0} {$i < [llength $scan_chains]} {incr i} {
  lassign [lindex $scan_chains $i] scan_input scan_output domain
  set bterm [$block findBTerm $scan_input]
  if {$bterm eq "NULL"} {
    fail "$scan_input is missing"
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
      set ending "[llength $loads] scan loads after [expr {$last eq "NULL" ? $scan_input : [$last getName]}]"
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
  dict lappend lengths $domain $length
  if {$ending ne $scan_output} {
    fail "chain $i ends at $ending, not $scan_output"
  } elseif {$crossings > 0} {
    fail "chain $i holds $crossings flops outside $domain"
  } elseif {$last ne "NULL" && [first_stage $last]} {
    fail "chain $i ends on the synchroniser stage [$last getName]"
  } else {
    pass "chain $i: $length flops of $domain, $scan_input to $scan_output"
  }
}
dict for {domain domain_lengths} $lengths {
  if {[tcl::mathfunc::max {*}$domain_lengths] - [tcl::mathfunc::min {*}$domain_lengths] > 1} {
    fail "the chains of $domain are unbalanced: $domain_lengths"
  }
}
if {$chained != $scan_flops} {
  fail "[expr {$scan_flops - $chained}] of $scan_flops scan flops are in no chain"
}

# Check the signal layers
# Signals stay below the layer of the block's supply pins, which the parent's
# grid joins.
set pin_layer [lindex $supply_layers end]
set pin_level [[[ord::get_db_tech] findLayer $pin_layer] getRoutingLevel]
set highest [lindex $signal_layers end]
set max_level [[[ord::get_db_tech] findLayer $highest] getRoutingLevel]
if {$max_level >= $pin_level} {
  fail "the settings route signals up to $highest, not below the supply pins on $pin_layer"
} else {
  pass "signals route on [join $signal_layers { to }]"
}

if {$failures > 0} {
  puts "check: $failures failures in $def"
  exit 1
}
puts "check: floorplan of $def passes"
