# Flip-flops outside the scan chains

lassign $argv netlist chain_list flop_pattern spare_pattern

# Read the chained flip-flops
set channel [open $chain_list]
set chained [dict create]
foreach line [split [read $channel] \n] {
  if {[string match #* $line] || [llength $line] != 3} continue
  dict set chained [lindex $line 2] 1
}
close $channel
if {[dict size $chained] == 0} {
  puts "scan: FAIL, $chain_list lists no flip-flop"
  exit 1
}

# Find every flip-flop of the netlist
set channel [open $netlist]
set text [read $channel]
close $channel
set flops [dict create]
foreach {line master name} [regexp -all -line -inline {^\s*(\S+)\s+\\?(\S+)\s+\(} $text] {
  if {[string match $flop_pattern $master]} { dict set flops $name $master }
}
if {[dict size $flops] == 0} {
  puts "scan: FAIL, $netlist holds no flip-flop of $flop_pattern"
  exit 1
}

# List the flip-flops outside the chains
set failures 0
set outside {}
dict for {name master} $flops {
  if {![dict exists $chained $name]} { lappend outside $name }
}
puts "scan: [dict size $flops] flip-flops, [expr {[dict size $flops] - [llength $outside]}] in the chains, [llength $outside] outside"
# Tell used spares from unused ones by their output
# A used spare flip-flop holds functional state that no chain reaches.
proc output_net {text name} {
  set start [string first " $name " $text]
  if {$start < 0} { set start [string first "\\$name " $text] }
  if {$start < 0} { return "" }
  set body [string range $text $start [string first ";" $text $start]]
  if {[regexp {\.Q\(\s*([^)\s]+)\s*\)} $body -> net]} { return $net }
  return ""
}

set used 0
foreach name [lsort $outside] {
  if {[string match $spare_pattern $name]} {
    set net [output_net $text $name]
    if {$net ne ""} {
      puts "scan: outside the chains, used spare $name ([dict get $flops $name]) drives $net, untested by scan"
      incr used
    } else {
      puts "scan: outside the chains, spare $name ([dict get $flops $name])"
    }
  } else {
    puts "scan: FAIL, $name ([dict get $flops $name]) is in no chain and is no spare"
    incr failures
  }
}

# Check that every chained flip-flop is in the netlist
dict for {name value} $chained {
  if {![dict exists $flops $name]} {
    puts "scan: FAIL, chained flip-flop $name is not in $netlist"
    incr failures
  }
}
if {$failures > 0} {
  puts "scan: FAIL, $failures flip-flops out of place"
  exit 1
}
