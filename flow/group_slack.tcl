# Worst setup slack by group of registers
#
# Reads a stage's endpoint list (endpoint, clock, slack a line) and prints,
# for each group of the block's setting slack_groups, the number of endpoints
# and the worst slack, then the worst endpoint outside every group. A group
# is a name, a role (loop for a stage of the tracking loop, else other) and a
# list of patterns on the register or port name, the bit and cell suffixes
# left off. An endpoint list without a slack line, a line that does not
# parse, or a group that matches nothing stops the script.
#
# tclsh flow/group_slack.tcl ENDPOINTS [OUT]

source flow/setup.tcl

proc give_up {message} {
  puts "groups: FAIL, $message"
  exit 1
}

lassign $argv endpoints out
if {$endpoints eq ""} { give_up "no endpoint list given" }
if {![file exists $endpoints]} { give_up "$endpoints is missing" }
if {![info exists slack_groups]} { give_up "the block sets no slack_groups" }

# Read the endpoints
set slacks {}
set channel [open $endpoints]
foreach line [split [read $channel] \n] {
  if {[string trim $line] eq ""} continue
  if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
    give_up "cannot read the line '$line' of $endpoints"
  }
  lassign $line endpoint clock slack
  # Register name without pin, cell suffix and bit
  set name [lindex [split $endpoint /] 0]
  regsub {\$.*$} $name {} name
  regsub {(\[[^\]]*\])+$} $name {} name
  lappend slacks [list $name $clock $slack $endpoint]
}
close $channel
if {[llength $slacks] == 0} { give_up "$endpoints holds no slack" }

# Take the worst of each group
set lines [list [format "%-34s %-5s %9s %9s  %s" group role endpoints worst "worst endpoint"]]
set grouped {}
foreach {group role patterns} $slack_groups {
  set count 0
  set worst {}
  foreach entry $slacks {
    lassign $entry name clock slack endpoint
    set hit 0
    foreach pattern $patterns { if {[string match $pattern $name]} { set hit 1; break } }
    if {!$hit} continue
    dict set grouped $endpoint 1
    incr count
    if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $endpoint] }
  }
  if {$count == 0} { give_up "group '$group' matches no endpoint of $endpoints" }
  lappend lines [format "%-34s %-5s %9d %9.3f  %s" $group $role $count {*}$worst]
}

# Take the worst endpoint of each clock outside every group
foreach entry $slacks {
  lassign $entry name clock slack endpoint
  if {[dict exists $grouped $endpoint]} continue
  dict incr others $clock
  if {![info exists outside($clock)] || $slack < [lindex $outside($clock) 0]} {
    set outside($clock) [list $slack $endpoint]
  }
}
foreach clock [lsort [array names outside]] {
  lappend lines [format "%-34s %-5s %9d %9.3f  %s" "other $clock endpoints" - [dict get $others $clock] {*}$outside($clock)]
}

set text "# Worst setup slack (ns) by group, from $endpoints\n[join $lines \n]"
puts $text
if {$out ne ""} {
  set channel [open $out w]
  puts $channel $text
  close $channel
}
