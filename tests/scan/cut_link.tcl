# Netlist with one scan link cut

lassign $argv netlist chain_list chain output

# Pick the flop halfway along the chain
set channel [open $chain_list]
set flops {}
foreach line [split [read $channel] \n] {
  if {[llength $line] == 3 && [lindex $line 0] eq $chain} { lappend flops [lindex $line 2] }
}
close $channel
if {[llength $flops] < 2} { error "cut: chain $chain has [llength $flops] flops in $chain_list" }
set position [expr {[llength $flops] / 2}]
set flop [lindex $flops $position]

# Tie its scan input low
set channel [open $netlist]
set text [read $channel]
close $channel
set start [string first " \\$flop " $text]
if {$start < 0} { set start [string first " $flop " $text] }
if {$start < 0} { error "cut: $flop is not in $netlist" }
set pin [string first ".SCD(" $text $start]
set end [string first ")" $text [string first "(" $text $pin]]
if {$pin < 0 || [string first ";" $text $start] < $pin} { error "cut: $flop has no scan input" }
set text [string replace $text $pin $end ".SCD(1'b0)"]

set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "cut: chain $chain broken at flop $position of [llength $flops], $flop, whose scan input is tied low"
