# Move one pin of an abstract
#   tclsh tests/cases/move_pin.tcl IN.lef PIN DX DY OUT.lef
# Every rectangle of the pin moves by DX, DY (um); the rest is copied.
lassign $argv lef_in pin dx dy lef_out
set channel [open $lef_in]
set lines [split [read $channel] \n]
close $channel
set inside 0
set moved 0
set out {}
foreach line $lines {
  if {[regexp {^\s*PIN (\S+)\s*$} $line -> name]} { set inside [expr {$name eq $pin}] }
  if {$inside && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$} $line -> head x1 y1 x2 y2 tail]} {
    set line [format "%s%.3f %.3f %.3f %.3f%s" $head [expr {$x1 + $dx}] [expr {$y1 + $dy}] [expr {$x2 + $dx}] [expr {$y2 + $dy}] $tail]
    incr moved
  }
  if {$inside && [regexp {^\s*END (\S+)\s*$} $line -> name] && $name eq $pin} { set inside 0 }
  lappend out $line
}
if {$moved == 0} { error "move pin: no rectangle of $pin in $lef_in" }
set channel [open $lef_out w]
puts -nonewline $channel [join $out \n]
close $channel
puts "move pin: $moved rectangles of $pin moved by $dx, $dy um"
