# Stage setup margins against the routed timing

source flow/setup.tcl

proc give_up {message} {
  puts "margins: FAIL, $message"
  exit 1
}

# Find the endpoint lists
set reports [expr {[info exists ::env(MARGINS_DIR)] ? $::env(MARGINS_DIR) : "$build/reports"}]
foreach name {synth_endpoints.txt 3_place_endpoints.txt 4_cts_endpoints.txt 5_route_endpoints.txt} {
  if {![file exists $reports/$name]} { give_up "$reports/$name is missing" }
}

# Read the clock periods
set channel [open $sdc_func]
foreach line [split [read $channel] \n] {
  if {[regexp {create_clock -name (\S+) -period (\S+)} $line -> clock period]} { set periods($clock) $period }
}
close $channel
if {[array size periods] == 0} { give_up "no clock period in $sdc_func" }

# Read each stage's endpoint slacks
# Synthesis names the levels of an instance with a slash, the layout with a
# dot, so synthesis names are rewritten up to the pin.
proc read_synth {path} {
  set slacks [dict create]
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {![regexp {^Endpoint (\S+), slack ([-0-9.eE+]+),} $line -> name slack]} continue
    set pin [string range $name [expr {[string last / $name] + 1}] end]
    set instance [string map {/ .} [string range $name 0 [expr {[string last / $name] - 1}]]]
    dict set slacks $instance/$pin $slack
  }
  close $channel
  return $slacks
}

proc read_layout {path} {
  set slacks [dict create]
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 3} { dict set slacks [lindex $line 0] [lindex $line 2] }
  }
  close $channel
  return $slacks
}

# Keep the endpoints that end near their clock's period
# An endpoint counts when its routed slack is under a tenth of the period,
# since only these can fail at sign-off. The loss is the stage's slack less
# the routed one.
set routed [dict create]
set near [dict create]
set channel [open $reports/5_route_endpoints.txt]
foreach line [split [read $channel] \n] {
  if {[llength $line] != 3} continue
  lassign $line name clock slack
  dict set routed $name $slack
  if {[info exists periods($clock)] && $slack < 0.1 * $periods($clock)} { dict set near $name $slack }
}
close $channel
if {[dict size $near] == 0} { give_up "no routed endpoint ends within a tenth of its period" }
puts "margins: [dict size $routed] routed endpoints, [dict size $near] of them within a tenth of the period"

proc percentile {values share} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {min([llength $sorted] - 1, int($share * [llength $sorted]))}]
}

# Compare each stage with the routed slacks
# A stage must name at least nine in ten of the near endpoints that it can
# have, or the comparison would rest on too few of them. The scan paths into
# SCD pins and out of scan_out exist only from placement on.
set near_unscanned 0
foreach name [dict keys $near] {
  if {![string match */SCD $name] && ![string match scan_out* $name]} { incr near_unscanned }
}
set report [open $reports/stage_margins.rpt w]
puts $report [format "%-6s %9s %9s %9s %9s %9s" stage margin_ns near p95_ns within all_p95]
set failures 0
foreach {stage path margin} [list \
    synth $reports/synth_endpoints.txt $synth_setup_margin \
    place $reports/3_place_endpoints.txt $place_setup_margin \
    cts $reports/4_cts_endpoints.txt $cts_setup_margin] {
  set slacks [expr {$stage eq "synth" ? [read_synth $path] : [read_layout $path]}]
  set near_losses {}
  set all_losses {}
  dict for {name slack} $slacks {
    if {![dict exists $routed $name]} continue
    set loss [expr {$slack - [dict get $routed $name]}]
    lappend all_losses $loss
    if {[dict exists $near $name]} { lappend near_losses $loss }
  }
  set expected [expr {$stage eq "synth" ? $near_unscanned : [dict size $near]}]
  if {[llength $near_losses] < 0.9 * $expected} {
    close $report
    give_up "$stage names [llength $near_losses] of the $expected near endpoints in $path"
  }
  set within 0
  foreach loss $near_losses {
    if {$loss <= $margin + 1e-6} { incr within }
  }
  set share [expr {100.0 * $within / [llength $near_losses]}]
  puts $report [format "%-6s %9.3f %9d %9.3f %8.1f%% %9.3f" $stage $margin [llength $near_losses] \
    [percentile $near_losses 0.95] $share [percentile $all_losses 0.95]]
  set verdict [expr {$share < 95.0 ? "FAIL" : "ok  "}]
  puts [format "margins: %s %s margin %.3f ns holds %.1f%% of %d near-critical endpoints (95th percentile of the loss %.3f ns, %.3f ns over all %d)" \
    $verdict $stage $margin $share [llength $near_losses] [percentile $near_losses 0.95] [percentile $all_losses 0.95] [llength $all_losses]]
  if {$share < 95.0} { incr failures }
}
close $report

if {$failures > 0} {
  puts "margins: FAIL, $failures of 3 stages keep under 95% of their near-critical endpoints within the margin"
  exit 1
}
puts "margins: PASS, every stage keeps 95% of its near-critical endpoints within the margin"
