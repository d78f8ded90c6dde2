# Stage setup margins against sign-off

source flow/setup.tcl

proc give_up {message} {
  puts "margins: FAIL, $message"
  exit 1
}

# Find the stage lists and sign-off's endpoint slacks
# Sign-off times the func mode at the slow corner on its own extraction and
# lists every endpoint's worst slack in its facts file.
set reports [expr {[info exists ::env(MARGINS_DIR)] ? $::env(MARGINS_DIR) : "$build/reports"}]
set facts [expr {[info exists ::env(SIGNOFF_FACTS)] ? $::env(SIGNOFF_FACTS) :
  "$build/signoff/full/timing/func/$corner_kit($slow_corner)/sta.tsv"}]
foreach path [list $reports/synth_endpoints.txt $reports/3_place_endpoints.txt $reports/4_cts_endpoints.txt \
                $reports/6_final_setup_endpoints.txt $facts] {
  if {![file exists $path]} { give_up "$path is missing" }
}

# Read the clock periods
set channel [open $sdc_func]
foreach line [split [read $channel] \n] {
  if {[regexp {create_clock -name (\S+) -period (\S+)} $line -> clock period]} { set periods($clock) $period }
}
close $channel
if {[array size periods] == 0} { give_up "no clock period in $sdc_func" }

# Read sign-off's setup slacks
# A line that starts like a slack but does not parse stops the check.
set signoff [dict create]
set channel [open $facts]
foreach line [split [read $channel] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne "max"} continue
  lassign $fields - - check - slack endpoint
  if {$check ni {setup {output setup}}} continue
  if {![string is double -strict $slack] || $endpoint eq ""} { give_up "cannot read the line '$line' of $facts" }
  if {![dict exists $signoff $endpoint] || $slack < [dict get $signoff $endpoint]} { dict set signoff $endpoint $slack }
}
close $channel
if {[dict size $signoff] == 0} { give_up "no setup slack in $facts" }

# Read each stage's endpoint slacks
# Synthesis names the levels of an instance with a slash, the layout with a
# dot, so synthesis names are rewritten up to the pin. Its slacks are reported
# after its path margin, which is added back.
proc read_synth {path margin} {
  set slacks [dict create]
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {![regexp {^Endpoint (\S+), slack ([-0-9.eE+]+),} $line -> name slack]} continue
    set pin [string range $name [expr {[string last / $name] + 1}] end]
    set instance [string map {/ .} [string range $name 0 [expr {[string last / $name] - 1}]]]
    dict set slacks [expr {$instance eq "" ? $pin : "$instance/$pin"}] [expr {$slack + $margin}]
  }
  close $channel
  return $slacks
}

proc read_layout {path} {
  set slacks [dict create]
  set clocks [dict create]
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {[llength $line] != 3} continue
    dict set slacks [lindex $line 0] [lindex $line 2]
    dict set clocks [lindex $line 0] [lindex $line 1]
  }
  close $channel
  list $slacks $clocks
}

proc percentile {values share} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {min([llength $sorted] - 1, int($share * [llength $sorted]))}]
}

# Compare the flow's final timing with sign-off's
# Both time the same layout on the same extraction. The figure is shown and
# not judged, since the stages are measured against sign-off's slacks.
lassign [read_layout $reports/6_final_setup_endpoints.txt] final final_clocks
set differences {}
set worst_difference 0.0
set worst_name ""
dict for {name slack} $final {
  if {![dict exists $signoff $name]} continue
  set difference [expr {$slack - [dict get $signoff $name]}]
  lappend differences [expr {abs($difference)}]
  if {abs($difference) > abs($worst_difference)} {
    set worst_difference $difference
    set worst_name $name
  }
}
if {[llength $differences] < 0.9 * [dict size $signoff]} {
  give_up "the final timing names [llength $differences] of sign-off's [dict size $signoff] endpoints"
}
puts [format "margins: the flow's final slack is within %.3f ns of sign-off's at 95%% of %d endpoints, worst %+.3f ns at %s" \
  [percentile $differences 0.95] [llength $differences] $worst_difference $worst_name]

# Judge each stage
# The bar is on every endpoint that the stage and sign-off both time: 95% of
# them must lose no more than the stage's margin by sign-off. Endpoints within
# a tenth of their period at sign-off are shown apart, since the margin
# matters most there.
set report [open $reports/stage_margins.rpt w]
puts $report [format "%-6s %9s %9s %9s %9s %9s %9s %9s" stage margin_ns endpoints p95_ns within near near_p95 near_within]
set failures 0
foreach {stage path margin} [list \
    synth $reports/synth_endpoints.txt $synth_setup_margin \
    place $reports/3_place_endpoints.txt $place_setup_margin \
    cts $reports/4_cts_endpoints.txt $cts_setup_margin] {
  set slacks [expr {$stage eq "synth" ? [read_synth $path $margin] : [lindex [read_layout $path] 0]}]
  set losses {}
  set near_losses {}
  dict for {name slack} $slacks {
    if {![dict exists $signoff $name]} continue
    set final_slack [dict get $signoff $name]
    set loss [expr {$slack - $final_slack}]
    lappend losses $loss
    set clock [expr {[dict exists $final_clocks $name] ? [dict get $final_clocks $name] : "-"}]
    if {[info exists periods($clock)] && $final_slack < 0.1 * $periods($clock)} { lappend near_losses $loss }
  }
  if {[llength $losses] < 0.5 * [dict size $signoff]} {
    close $report
    give_up "$stage names [llength $losses] of sign-off's [dict size $signoff] endpoints in $path"
  }
  set within 0
  foreach loss $losses { if {$loss <= $margin + 1e-6} { incr within } }
  set near_within 0
  foreach loss $near_losses { if {$loss <= $margin + 1e-6} { incr near_within } }
  set share [expr {100.0 * $within / [llength $losses]}]
  set near_share [expr {[llength $near_losses] ? 100.0 * $near_within / [llength $near_losses] : 100.0}]
  set near_p95 [expr {[llength $near_losses] ? [percentile $near_losses 0.95] : 0.0}]
  puts $report [format "%-6s %9.3f %9d %9.3f %8.1f%% %9d %9.3f %8.1f%%" $stage $margin [llength $losses] \
    [percentile $losses 0.95] $share [llength $near_losses] $near_p95 $near_share]
  set verdict [expr {$share < 95.0 ? "FAIL" : "ok  "}]
  puts [format "margins: %s %s margin %.3f ns holds %.1f%% of %d endpoints (95th percentile of the loss %.3f ns); near-critical %.1f%% of %d (%.3f ns)" \
    $verdict $stage $margin $share [llength $losses] [percentile $losses 0.95] $near_share [llength $near_losses] $near_p95]
  if {$share < 95.0} { incr failures }
}
close $report

if {$failures > 0} {
  puts "margins: FAIL, $failures of 3 stages keep under 95% of their endpoints within the margin"
  exit 1
}
puts "margins: PASS, every stage keeps 95% of its endpoints within the margin"
