# Metal ECO's routed database and change report

source flow/setup.tcl

set base $::env(ECO_BASE)
set start_def $base/6_final.def
set routed_def $build/metal_routed.def
set report $build/reports/metal_finish.txt

define_corners $slow_corner $fast_corner
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach corner [list $slow_corner $fast_corner] {
  foreach lib $liberty($corner) { read_liberty -corner $corner $lib }
}
read_def $routed_def
set_thread_count $threads
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Split a DEF section into its statements by name
proc def_section {path section} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set first [string first "\n$section " $text]
  set last [string first "\nEND $section" $text]
  if {$first < 0 || $last < 0} { error "metal finish: $path has no $section section" }
  set statements [dict create]
  foreach statement [split [string range $text [string first "\n" $text [expr {$first + 1}]] $last] ";"] {
    set statement [string trim [regsub -all {\s+} $statement " "]]
    if {[string index $statement 0] ne "-"} continue
    dict set statements [lindex $statement 1] $statement
  }
  return $statements
}

# Check that no cell of the start moved, changed or went
# A metal ECO keeps every cell, the fill and decaps included, as it was.
set start_cells [def_section $start_def COMPONENTS]
set routed_cells [def_section $routed_def COMPONENTS]
set changed {}
dict for {name statement} $start_cells {
  if {![dict exists $routed_cells $name]} {
    lappend changed "$name removed"
  } elseif {[dict get $routed_cells $name] ne $statement} {
    lappend changed "$name changed"
  }
}
dict for {name statement} $routed_cells {
  if {![dict exists $start_cells $name]} { lappend changed "$name added" }
}
if {[llength $changed] > 0} {
  error "metal finish: [llength $changed] cells of the start moved, changed, went or came: [lrange $changed 0 9]"
}
puts "metal finish: all [dict size $start_cells] cells of the start are in place"

# Count the rerouted nets by their routing
# A net counts where its wires or vias differ from the start's, or where it
# is new, as sign-off counts nets_rerouted.
proc net_routing {statement} {
  set at [string first " + ROUTED " $statement]
  if {$at < 0} { return "" }
  set routing [string range $statement $at end]
  regsub { \+ USE [A-Z]+} $routing "" routing
  return $routing
}

set start_nets [def_section $start_def NETS]
set routed_nets [def_section $routed_def NETS]
set rerouted {}
dict for {name statement} $routed_nets {
  if {![dict exists $start_nets $name] || [net_routing [dict get $start_nets $name]] ne [net_routing $statement]} {
    lappend rerouted $name
  }
}
foreach section {SPECIALNETS} {
  set start_special [def_section $start_def $section]
  set routed_special [def_section $routed_def $section]
  dict for {name statement} $start_special {
    if {![dict exists $routed_special $name] || [dict get $routed_special $name] ne $statement} {
      error "metal finish: special net $name differs from the start"
    }
  }
}
puts "metal finish: [llength $rerouted] nets rerouted"

# List the layers of the rerouted nets' wires and vias
# That list is the revision's mask list.
proc via_layers {name} {
  set via [$::block findVia $name]
  if {$via eq "NULL"} { set via [$::tech findVia $name] }
  if {$via eq "NULL"} { error "metal finish: no via $name" }
  lsort -unique [lmap box [$via getBoxes] { [$box getTechLayer] getName }]
}

# Compare each rerouted net's wiring statement by statement
# A statement holds one wire or via, so the statements that differ give the
# layers that the revision changes.
proc statements {routing} {
  set items {}
  foreach item [split [regsub -all { NEW } [regsub {^ \+ ROUTED } $routing ""] "\n"] "\n"] {
    lappend items [string trim $item]
  }
  return $items
}

set masks [dict create]
set lengths {}
foreach name $rerouted {
  set routed_items [statements [net_routing [dict get $routed_nets $name]]]
  set start_items [expr {[dict exists $start_nets $name] ? [statements [net_routing [dict get $start_nets $name]]] : {}}]
  set counts [dict create]
  foreach item $start_items { dict incr counts $item -1 }
  foreach item $routed_items { dict incr counts $item 1 }
  dict for {item count} $counts {
    if {$count == 0 || $item eq ""} continue
    dict set masks [lindex $item 0] 1
    foreach {all via} [regexp -all -inline {\) ([A-Za-z][^ ()]*)} $item] {
      if {$via in {RECT MASK VIRTUAL NEW}} continue
      foreach layer [via_layers $via] { dict set masks $layer 1 }
    }
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  lappend lengths [list $name [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / [$block getDefUnits]}]]
}
set order [concat $routing_layers $cut_layers]
set mask_list [lsort -command [list apply {{order a b} {
  expr {[lsearch $order $a] - [lsearch $order $b]}
}} $order] [dict keys $masks]]
puts "metal finish: the rerouted wires and vias use [join $mask_list {, }]"

# Keep the spares from repairs
# The DEF carries no dont_touch, so the spares and their tie nets get it again.
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1; incr spares }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_low [$net getName]]} { $net setDoNotTouch 1 }
}

# Write the report and the routed stage
set channel [open $report w]
puts $channel "start $start_def"
puts $channel "cells moved 0"
puts $channel "cells added 0"
puts $channel "cells removed 0"
puts $channel "nets rerouted [llength $rerouted]"
foreach entry [lsort -index 0 $lengths] { puts $channel [format "rerouted %s %.1f um" {*}$entry] }
puts $channel "masks [join $mask_list { }]"
close $channel

write_db $build/5_route.odb
write_def $build/5_route.def
puts "metal finish: $spares spares kept, wrote $build/5_route.odb"
