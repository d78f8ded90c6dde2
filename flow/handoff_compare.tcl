# Timing model against the flat block

source flow/setup.tcl

set handoff $build/handoff
set corner $::env(CORNER)
set side $::env(SIDE)
set model_lib [expr {[info exists ::env(MODEL_LIB)] ? $::env(MODEL_LIB) : "$handoff/${design}_$corner.lib"}]
set flat_results $handoff/readback/flat_$corner.txt
set report [expr {[info exists ::env(COMPARE_REPORT)] ? $::env(COMPARE_REPORT) : "$handoff/compare_$corner.rpt"}]
file mkdir $handoff/readback

# Tolerance
# A port's slack through the model may differ from the flat block's by at
# most 20 ps either way. That is under a seventh of the 0.15 ns hold margin
# of the flow, so a top that closes hold on the model keeps most of it on
# the flat block, and it is well above the error of the model's tables at a
# load between two of their points.
set tolerance 0.020

# Interfaces and ports left out, from the block's settings
set interfaces $handoff_interfaces
set skipped $handoff_skipped

proc fail {message} {
  puts "handoff: FAIL, $message"
  exit 1
}

proc require {paths} {
  foreach path $paths {
    if {![file exists $path]} { fail "$path is missing" }
  }
}

# Give every port a zero budget against its own clock
# Neither side has a clock uncertainty, so that a slack difference is the
# model's error alone.
proc constrain_ports {} {
  foreach {interface clock inputs outputs} $::interfaces {
    set_input_delay 0 -clock $clock [get_ports $inputs]
    set_output_delay 0 -clock $clock [get_ports $outputs]
  }
  set_clock_uncertainty 0 [all_clocks]
  set_load 0.02 [all_outputs]
}

# Find the worst slack of every compared port and check
proc port_slacks {} {
  set slacks {}
  foreach {interface clock inputs outputs} $::interfaces {
    foreach port [get_ports $inputs] {
      foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -from $port -path_delay $delay -sort_by_slack -group_path_count 1]
        lappend slacks [list [get_full_name $port] $interface $check {*}[path_summary $paths]]
      }
    }
    foreach port [get_ports $outputs] {
      foreach {check delay} {late max early min} {
        set paths [find_timing_paths -to $port -path_delay $delay -sort_by_slack -group_path_count 1]
        lappend slacks [list [get_full_name $port] $interface $check {*}[path_summary $paths]]
      }
    }
  }
  return $slacks
}

# Slack of the worst path, and whether it passes an SRAM
proc path_summary {paths} {
  if {![llength $paths]} { return {- -} }
  set path [lindex $paths 0]
  set sram no
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    foreach instance [array names ::sram_instances] {
      if {[string first "$instance/" $name] == 0} { set sram yes }
    }
  }
  return [list [format %.4f [get_property $path slack]] $sram]
}

if {$side eq "flat"} {
  # Read the flat block as the model was written
  set model_sdc $handoff/model_sdc/[file tail $sdc_func]
  require [list $build/6_final.odb $model_sdc $handoff/${design}_$corner.spef]
  foreach lib $liberty($corner) { read_liberty $lib }
  read_db $build/6_final.odb
  set ::clock_tree_built 1
  read_sdc $model_sdc
  read_spef $handoff/${design}_$corner.spef

  # Replace the port budgets
  foreach {interface clock inputs outputs} $interfaces {
    unset_input_delay -clock $clock [get_ports $inputs]
    unset_output_delay -clock $clock [get_ports $outputs]
  }
  constrain_ports

  # Write the clocks and slacks
  set channel [open $flat_results w]
  foreach clock [all_clocks] {
    puts $channel "clock [get_name $clock] [get_property $clock period]"
  }
  foreach slack [port_slacks] { puts $channel "port $slack" }
  close $channel
  puts "handoff: wrote $flat_results"
  exit 0
}

# Read the flat results
require [list $flat_results $handoff/$design.lef $handoff/${design}_top.v $handoff/pins.txt $model_lib]
set periods {}
set flat {}
set channel [open $flat_results]
foreach line [split [read $channel] \n] {
  switch -- [lindex $line 0] {
    clock { dict set periods [lindex $line 1] [lindex $line 2] }
    port { dict set flat [lindex $line 1] [lindex $line 3] [lrange $line 2 end] }
  }
}
close $channel
if {![dict size $periods] || ![dict size $flat]} { fail "$flat_results holds no clocks or ports" }

# Read the abstract and the model into a top that holds the block alone
puts "handoff: reading $handoff/$design.lef and $model_lib"
read_lef $tech_lef
if {[catch {read_lef $handoff/$design.lef} message]} { fail "the abstract can't be read: $message" }
if {[catch {read_liberty $model_lib} message]} { fail "the model can't be read: $message" }
read_verilog $handoff/${design}_top.v
if {[catch {link_design ${design}_top} message]} { fail "the top can't be linked: $message" }
if {![llength [get_lib_cells -quiet */$design]]} { fail "no Liberty cell $design" }

# Check the abstract's pins and obstructions
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL" || $master eq ""} { fail "the abstract holds no macro $design" }
set lef_pins {}
set supplies 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    if {[llength [$mterm getMPins]]} { incr supplies }
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend lef_pins [$mterm getName] [[$box getTechLayer] getName]
    }
  }
}
set channel [open $handoff/pins.txt]
set layout_pins {}
foreach line [split [string trim [read $channel]] \n] {
  lassign $line name direction layer pin_side
  if {$pin_side eq "-"} { fail "pin $name is on no edge of the block" }
  dict lappend layout_pins $name $layer
}
close $channel
foreach {name layers} $layout_pins {
  if {![dict exists $lef_pins $name]} { fail "the abstract lacks pin $name" }
  if {[lsort -unique [dict get $lef_pins $name]] ne [lsort -unique $layers]} {
    fail "pin $name is on [dict get $lef_pins $name] in the abstract and on $layers in the layout"
  }
}
if {[dict size $lef_pins] != [dict size $layout_pins]} {
  fail "the abstract has [dict size $lef_pins] signal pins, the layout [dict size $layout_pins]"
}
if {$supplies < 2} { fail "the abstract has $supplies supply pins" }
set blocked {}
foreach obstruction [$master getObstructions] {
  lappend blocked [[$obstruction getTechLayer] getName]
}
foreach layer [layer_range {*}$signal_layers] {
  if {$layer ni $blocked} { fail "the abstract has no obstruction on $layer" }
}
set lib_pins [llength [get_lib_pins */$design/*]]
set top_ports [llength [get_ports *]]
if {$top_ports != [dict size $lef_pins]} {
  fail "the netlist has $top_ports ports, the abstract [dict size $lef_pins] signal pins"
}
puts "handoff: abstract and model read, $top_ports signal pins, $supplies supply pins, obstructions on [lsort -unique $blocked]"

# Time the top with the same clocks, derates and port budgets
# The model's checks hold the block's derates, but its clock-to-output arcs
# do not, so the top applies the block's global cell and net derates, as a
# top that shares the block's constraints does.
foreach {name period} $periods {
  create_clock -name $name -period $period [get_ports $name]
}
set_propagated_clock [all_clocks]
set derates {}
foreach path [glob $handoff/model_sdc/*.sdc] {
  set channel [open $path]
  lappend derates {*}[regexp -all -inline -line {^set_timing_derate [^\[]*$} [read $channel]]
  close $channel
}
if {![llength $derates]} { fail "the functional mode sets no global derate" }
foreach derate $derates { eval $derate }
constrain_ports
set model {}
foreach entry [port_slacks] {
  dict set model [lindex $entry 0] [lindex $entry 2] [lrange $entry 1 end]
}

# Compare port by port
set failures 0
set channel [open $report w]
puts $channel "$design timing model at $corner against the flat block, functional mode"
puts $channel "model $model_lib, tolerance [format %.3f $tolerance] ns"
puts $channel "Slacks in ns with zero port budgets, no uncertainty and 0.02 pF on every output."
puts $channel "A positive difference means the model is optimistic. sram marks a flat path through an SRAM."
puts $channel ""
puts $channel [format "%-16s %-18s %-6s %10s %10s %10s %s" port interface check flat model difference sram]
set worst {}
dict for {port checks} $flat {
  dict for {check entry} $checks {
    lassign $entry interface - flat_slack sram
    set model_slack [lindex [dict get $model $port $check] 2]
    set note ""
    if {$flat_slack eq "-" && $model_slack eq "-"} {
      set difference -
    } elseif {$flat_slack eq "-" || $model_slack eq "-"} {
      set difference -
      set note " constrained on one side only"
      incr failures
    } else {
      set difference [format %.4f [expr {$model_slack - $flat_slack}]]
      if {abs($difference) > $tolerance} {
        set note " over tolerance"
        incr failures
      }
      set key [list $interface $check]
      if {![dict exists $worst $key] || abs($difference) > abs([lindex [dict get $worst $key] 0])} {
        dict set worst $key [list $difference $port]
      }
      if {$sram} { dict set estimates $interface 1 }
    }
    puts $channel [format "%-16s %-18s %-6s %10s %10s %10s %s%s" $port $interface $check $flat_slack $model_slack \
      $difference $sram $note]
  }
}

# Summarise by interface
puts $channel ""
puts $channel "Worst difference by interface and check"
set summary [format "%-18s %-6s %10s %s" interface check difference port]
puts $channel $summary
puts "handoff: $corner $summary"
foreach {interface clock inputs outputs} $interfaces {
  foreach check {setup hold late early} {
    if {![dict exists $worst [list $interface $check]]} continue
    lassign [dict get $worst [list $interface $check]] difference port
    set line [format "%-18s %-6s %10s %s" $interface $check $difference $port]
    puts $channel $line
    puts "handoff: $corner $line"
  }
}
puts $channel ""
dict for {port reason} $skipped {
  puts $channel "not compared: $port, $reason"
}
set estimated [expr {[info exists estimates] ? [dict keys $estimates] : {}}]
puts $channel "worst paths through an SRAM's typical-only view: [expr {[llength $estimated] ? [join $estimated {, }] : {none}}]"
puts $channel [expr {$failures ? "FAIL $failures checks" : "PASS"}]
close $channel
puts "handoff: wrote $report"
if {$failures} {
  puts "handoff: FAIL, $failures port checks differ by more than [format %.3f $tolerance] ns or on one side only"
  exit 1
}
puts "handoff: PASS $corner model within [format %.3f $tolerance] ns"
