# Scan chain order along a U
# The stitch orders each slice with these procedures, and the scan check
# orders a chain list the same way for its negative case.

# Order flops along a U
# The flops of one chain go up the west half of their area and come back
# down the east half, in bands that alternate direction, so the chain starts
# and ends near the scan pins on the south edge.
proc placed_items {insts} {
  lmap inst $insts {
    set box [$inst getBBox]
    list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}

proc serpentine {items upward} {
  if {[llength $items] == 0} { return {} }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set x_span [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_span [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y_min)}]
  set bands [expr {max(1, int(sqrt(double($y_span) * [llength $items] / $x_span)))}]
  set keyed {}
  foreach item $items {
    lassign $item inst x y
    set band [expr {min($bands - 1, int(double($y - $y_min) * $bands / $y_span))}]
    if {!$upward} { set band [expr {$bands - 1 - $band}] }
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc order_along_u {items} {
  set items [lsort -integer -index 1 $items]
  set half [expr {[llength $items] / 2}]
  concat [serpentine [lrange $items 0 $half-1] 1] [serpentine [lrange $items $half end] 0]
}
