# Abstract with its pins in name order

# A LEF writer orders a block's pins as its database holds the ports, and a
# database read from DEF holds them in the DEF's order. The pins' order has
# no meaning, so two abstracts are compared with their PIN blocks sorted.
lassign $argv lef_in lef_out
set channel [open $lef_in]
set lines [split [read $channel] \n]
close $channel

set head {}
set pins [dict create]
set tail {}
set pin ""
set seen_pin 0
foreach line $lines {
  if {$pin eq "" && [regexp {^  PIN (\S+)$} $line -> name]} {
    set pin $name
    set seen_pin 1
    dict set pins $pin [list $line]
    continue
  }
  if {$pin ne ""} {
    dict lappend pins $pin $line
    if {$line eq "  END $pin"} { set pin "" }
    continue
  }
  if {$seen_pin} { lappend tail $line } else { lappend head $line }
}
if {$pin ne ""} { error "lef: PIN $pin has no end in $lef_in" }
if {[dict size $pins] == 0} { error "lef: $lef_in holds no PIN" }

set channel [open $lef_out w]
puts -nonewline $channel [join [concat $head [concat {*}[lmap name [lsort [dict keys $pins]] { dict get $pins $name }]] $tail] \n]
close $channel
puts "lef: [dict size $pins] pins of $lef_in in name order"
