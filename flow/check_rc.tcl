# Pre-route layer RC against the routed extraction

source flow/setup.tcl

set used_file [expr {[info exists ::env(RC_USED)] ? $::env(RC_USED) : $layer_rc_file}]
set tolerance 0.05
if {![file exists $used_file]} {
  puts "rc: FAIL, the layer values $used_file are missing"
  exit 1
}

# Fit the current routed run afresh
set rc_fit_file $build/rc/layer_rc_fresh.tcl
if {[catch { source flow/fit_rc.tcl } message]} {
  puts "rc: FAIL, the fit did not run: $message"
  exit 1
}

proc read_values {path} {
  set values [dict create]
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer res cap]} {
      dict set values $layer resistance $res
      dict set values $layer capacitance $cap
    } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via res]} {
      dict set values $via resistance $res
    }
  }
  close $channel
  return $values
}

# Compare each layer's fitted values with the ones the flow uses
set used [read_values $used_file]
set fresh [read_values $rc_fit_file]
puts "rc: flow values $used_file"
puts "rc: fresh fit $rc_fit_file"
puts [format "rc: %-5s %-11s %12s %12s %8s" name quantity flow fit deviation]
set failures 0
set judged_values 0
set worst 0.0
proc compare {name quantity flow_value fit_value judged} {
  global tolerance failures judged_values worst
  set deviation [expr {$flow_value / $fit_value - 1.0}]
  if {$judged} {
    incr judged_values
    set worst [expr {max($worst, abs($deviation))}]
    set verdict [expr {abs($deviation) <= $tolerance ? "ok" : "off"}]
    if {$verdict ne "ok"} { incr failures }
  } else {
    set verdict "(in the total below)"
  }
  puts [format "rc: %-5s %-11s %12.4e %12.4e %+7.1f%% %s" $name $quantity $flow_value $fit_value \
    [expr {100 * $deviation}] $verdict]
}
foreach name [concat $fit_layers $fit_vias] {
  set quantities [expr {$name in $fit_layers ? {resistance capacitance} : {resistance}}]
  foreach quantity $quantities {
    if {![dict exists $used $name $quantity]} {
      puts "rc: FAIL, the flow sets no $quantity for $name"
      incr failures
      continue
    }
    compare $name $quantity [dict get $used $name $quantity] [dict get $fresh $name $quantity] [expr {$name in $fit_layers}]
  }
}

# Compare the vias as a whole
# The two lowest cuts stand together at nearly every pin, so the fit
# separates their values poorly and they move between runs in opposite
# directions. Their resistance summed over the routed run's cuts is what an
# estimate sees, and that is held to the tolerance.
set flow_total 0.0
set fit_total 0.0
set cuts 0
foreach name $fit_vias {
  if {![dict exists $used $name resistance]} continue
  set flow_total [expr {$flow_total + $layer_total($name) * [dict get $used $name resistance]}]
  set fit_total [expr {$fit_total + $layer_total($name) * [dict get $fresh $name resistance]}]
  incr cuts [expr {round($layer_total($name))}]
}
compare vias "summed R" $flow_total $fit_total 1
puts "rc: the vias' resistance is summed over the $cuts cuts of the routed run, in kilohm"

if {$failures > 0} {
  puts [format "rc: FAIL, %d of %d values off the fit by more than %.0f%%, the worst by %.1f%%" \
    $failures $judged_values [expr {100 * $tolerance}] [expr {100 * $worst}]]
  exit 1
}
puts [format "rc: PASS, every layer's R and C and the vias' R within %.0f%% of the fit, the worst %.1f%%" \
  [expr {100 * $tolerance}] [expr {100 * $worst}]]
