# Clock trees and utilisation of the routed layout

source flow/setup.tcl

set failures 0
proc fail {message} {
  global failures
  puts "clocks: FAIL $message"
  incr failures
}

# Limits
# The block's settings give the utilisation window and the shares of each
# clock's period that skew and insertion delay may take.
lassign $utilisation_window utilisation_low utilisation_high

# Read views at both corners and the final layout
set def_file [expr {[info exists ::env(CLOCKS_DEF)] ? $::env(CLOCKS_DEF) : ""}]
set layout [expr {$def_file eq "" ? "$build/6_final.odb" : $def_file}]
set inputs [list $layout]
foreach corner [list $slow_corner $fast_corner] { lappend inputs $build/5_eco_$corner.spef }
foreach path $inputs {
  if {![file exists $path]} {
    puts "clocks: FAIL, $path is missing"
    exit 1
  }
}
puts "clocks: reading $layout"
define_corners $slow_corner $fast_corner
foreach corner [list $slow_corner $fast_corner] {
  foreach lib $liberty($corner) { read_liberty -corner $corner $lib }
}
if {$def_file eq ""} {
  read_db $layout
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  read_def $layout
}
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $build/5_eco_$corner.spef
}
set ::clock_tree_built 1
read_sdc $sdc_func

# Measure utilisation over the specified core
# Fill and decap cells are left out, taps count. The core is the specification's
# outline, as in the stage reports, because a layout read from DEF
# knows only its rows, which stop at the macros.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {$core_width * $core_height}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match $fill_pattern [$master getName]] || [string match $decap_pattern [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set utilisation [expr {100 * ($cell_area + $macro_area) / $core_area}]
set message [format "utilisation %.2f%% of the %.0f um2 core (%d cells and taps %.0f um2, macros %.0f um2), window %.1f%% to %.1f%%" \
  $utilisation $core_area $cells $cell_area $macro_area $utilisation_low $utilisation_high]
if {$utilisation < $utilisation_low || $utilisation > $utilisation_high} {
  fail $message
} else {
  puts "clocks: ok   $message"
}

# Find each sink's latency of the edge that clocks it
# The latency is the middle of the early and late arrival, so the derates do
# not show as skew. A register on the falling edge has half a period taken off.
proc sink_latency {pin clock edge corner half_period} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  set head [expr {$edge eq "rise" ? "($clock ^)" : "($clock v)"}]
  set at [string first $head $text]
  if {$at < 0} { return "" }
  set fields [string range $text [expr {$at + [string length $head]}] end]
  if {![regexp {^\s*r\s+(\S+)\s+f\s+(\S+)} $fields -> rise fall]} { return "" }
  foreach window [list $rise $fall] {
    if {[scan $window %f:%f early late] == 2} {
      set latency [expr {($early + $late) / 2}]
      return [expr {$edge eq "rise" ? $latency : $latency - $half_period}]
    }
  }
  return ""
}

# Measure skew and insertion delay of each clock at each corner
# A layout given as DEF is a negative case, whose table stays out of the
# reports.
file mkdir $build/scratch
set report [open [expr {$def_file eq "" ? "$build/reports/6_final_clocks.rpt" : "$build/scratch/clocks_of_def.rpt"}] w]
puts $report [format "%-10s %-14s %6s %8s %8s %8s %8s %8s %8s" clock corner sinks min_ns mean_ns max_ns skew_ns skew_max insert_max]
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  set period [get_property [get_clocks $clock] period]
  set half_period [expr {$period / 2}]
  set skew_limit [expr {$skew_share * $period}]
  set insertion_limit [expr {$insertion_share * $period}]
  # List the clock pins that the clock reaches
  # The SRAMs' port-1 clock pins are tied low and left out.
  set sinks {}
  set tied 0
  foreach edge {rise fall} {
    foreach pin [all_registers -clock $clock -${edge}_clock $clock -edge_triggered -clock_pins] {
      if {$clock in [lmap reaching [get_property $pin clocks] { get_name $reaching }]} {
        lappend sinks [list $pin $edge]
      } else {
        incr tied
      }
    }
  }
  puts "clocks: $clock reaches [llength $sinks] clock pins, $tied more are tied off"
  if {[llength $sinks] == 0} {
    fail "$clock reaches no register"
    continue
  }
  foreach corner [list $slow_corner $fast_corner] {
    set latencies {}
    set unclocked 0
    set latest ""
    set latest_latency -1e9
    foreach sink $sinks {
      lassign $sink pin edge
      set latency [sink_latency $pin $clock $edge $corner $half_period]
      if {$latency eq ""} {
        incr unclocked
        continue
      }
      lappend latencies $latency
      if {$latency > $latest_latency} {
        set latest_latency $latency
        set latest [get_full_name $pin]
      }
    }
    if {[llength $latencies] == 0} {
      fail "$clock has no propagated arrival at $corner_kit($corner)"
      continue
    }
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set skew [expr {$high - $low}]
    puts $report [format "%-10s %-14s %6d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $clock $corner_kit($corner) \
      [llength $latencies] $low $mean $high $skew $skew_limit $insertion_limit]
    set figures [format "%s %s: %d sinks, insertion delay %.3f to %.3f ns (mean %.3f, latest %s), skew %.3f ns" \
      $clock $corner_kit($corner) [llength $latencies] $low $high $mean $latest $skew]
    puts "clocks: $figures"
    if {$unclocked > 0} { fail "$clock $corner_kit($corner): $unclocked sinks have no clock arrival" }
    if {$skew > $skew_limit} {
      fail [format "%s %s skew %.3f ns over the limit of %.3f ns" $clock $corner_kit($corner) $skew $skew_limit]
    } else {
      puts [format "clocks: ok   %s %s skew %.3f ns, limit %.3f ns" $clock $corner_kit($corner) $skew $skew_limit]
    }
    if {$high > $insertion_limit} {
      fail [format "%s %s insertion delay %.3f ns over the limit of %.3f ns" $clock $corner_kit($corner) $high $insertion_limit]
    } else {
      puts [format "clocks: ok   %s %s insertion delay %.3f ns, limit %.3f ns" $clock $corner_kit($corner) $high $insertion_limit]
    }
  }
}
close $report

if {$failures > 0} {
  puts "clocks: FAIL, $failures limits missed in $layout"
  exit 1
}
puts [format "clocks: PASS, utilisation %.2f%%, skew and insertion delay of every clock within their limits" $utilisation]
