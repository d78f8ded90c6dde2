# Metal-only routing of changed nets

source flow/setup.tcl

proc stage_time {name start} {
  puts "metal route: $name took [expr {[clock seconds] - $start}] s"
}

# DEF text
# Each wiring item is a keyword and one statement, and the writer puts one
# shape in each statement, which the cuts and comparisons below rely on.
proc parse_net_entry {lines} {
  set header {}
  set wiring {}
  set trailer {}
  set keyword ""
  foreach line $lines {
    regsub { ;\s*$} $line "" line
    if {[regexp {^\s*\+ (ROUTED|FIXED|COVER|NOSHIELD) (.*)$} $line -> keyword statement]} {
      lappend wiring [list $keyword $statement]
    } elseif {$keyword ne "" && [regexp {^\s*NEW (.*)$} $line -> statement]} {
      lappend wiring [list $keyword $statement]
    } elseif {$keyword eq ""} {
      lappend header $line
    } elseif {[string trim $line] ne ""} {
      lappend trailer $line
    }
  }
  list $header $wiring $trailer
}

proc format_net_entry {header wiring trailer} {
  set lines $header
  set keyword ""
  foreach item $wiring {
    lassign $item kind statement
    if {$kind ne $keyword} {
      lappend lines "      + $kind $statement"
      set keyword $kind
    } else {
      lappend lines "      NEW $statement"
    }
  }
  lappend lines {*}$trailer
  lset lines end "[lindex $lines end] ;"
  join $lines \n
}

proc read_def_lines {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}

proc def_section {lines section} {
  set first [lsearch -glob $lines "$section *"]
  set last [lsearch -glob $lines "END $section*"]
  if {$first < 0 || $last < $first} { error "metal route: no $section section" }
  join [lrange $lines $first $last] \n
}

proc read_def_nets {lines section} {
  set nets [dict create]
  set inside 0
  set entry {}
  foreach line $lines {
    if {!$inside} {
      if {[string match "$section *" $line]} { set inside 1 }
      continue
    }
    if {[llength $entry] == 0} {
      if {[string match "END $section*" $line]} break
      if {![regexp {^\s*- (\S+)} $line -> name]} continue
    }
    lappend entry $line
    if {[regexp {;\s*$} $line]} {
      dict set nets $name [parse_net_entry $entry]
      set entry {}
    }
  }
  return $nets
}

proc statements {wiring} { lmap item $wiring { string trim [lindex $item 1] } }

proc net_rule {header} {
  if {[regexp {\+ NONDEFAULTRULE (\S+)} [join $header] -> rule]} { return $rule }
  return ""
}

# Shapes of the wiring
proc wire_width {layer rule} {
  set tech_layer [$::tech findLayer $layer]
  if {$rule ne ""} {
    set layer_rule [[$::block findNonDefaultRule $rule] getLayerRule $tech_layer]
    if {$layer_rule ne "NULL"} { return [$layer_rule getWidth] }
  }
  $tech_layer getWidth
}

proc find_via {name} {
  set via [$::tech findVia $name]
  if {$via eq "NULL"} { set via [$::block findVia $name] }
  return $via
}

set via_shapes [dict create]
proc via_shape {name} {
  if {[dict exists $::via_shapes $name]} { return [dict get $::via_shapes $name] }
  set via [find_via $name]
  if {$via eq "NULL"} { error "metal route: no via $name" }
  set boxes [lmap box [$via getBoxes] {
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  set entry [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $boxes]
  dict set ::via_shapes $name $entry
  return $entry
}

# Split a statement into wires, patches and vias
proc statement_objects {statement rule} {
  set tokens [regexp -all -inline {\S+} $statement]
  set layer [lindex $tokens 0]
  set width [wire_width $layer $rule]
  set objects {}
  set x ""
  set y ""
  set count [llength $tokens]
  for {set i 1} {$i < $count} {incr i} {
    set token [lindex $tokens $i]
    switch -- $token {
      TAPER { set width [wire_width $layer ""] }
      TAPERRULE { set width [wire_width $layer [lindex $tokens [incr i]]] }
      STYLE - MASK { incr i }
      VIRTUAL {
        set x [lindex $tokens $i+2]
        set y [lindex $tokens $i+3]
        incr i 4
      }
      RECT {
        lassign [lrange $tokens $i+2 $i+5] dx1 dy1 dx2 dy2
        lappend objects [list rect $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
        incr i 6
      }
      ( {
        set close [lsearch -exact -start $i $tokens )]
        lassign [lrange $tokens $i+1 $close-1] next_x next_y extension
        if {$next_x eq "*"} { set next_x $x }
        if {$next_y eq "*"} { set next_y $y }
        if {$extension eq ""} { set extension [expr {$width / 2}] }
        if {$x ne ""} {
          set half [expr {$width / 2}]
          if {$x <= $next_x} {
            set x1 [expr {$x - $last_extension}]
            set x2 [expr {$next_x + $extension}]
          } else {
            set x1 [expr {$next_x - $extension}]
            set x2 [expr {$x + $last_extension}]
          }
          if {$y <= $next_y} {
            set y1 [expr {$y - $last_extension}]
            set y2 [expr {$next_y + $extension}]
          } else {
            set y1 [expr {$next_y - $extension}]
            set y2 [expr {$y + $last_extension}]
          }
          if {$y == $next_y} {
            set y1 [expr {$y - $half}]
            set y2 [expr {$y + $half}]
          }
          if {$x == $next_x} {
            set x1 [expr {$x - $half}]
            set x2 [expr {$x + $half}]
          }
          set length [expr {abs($next_x - $x) + abs($next_y - $y)}]
          lappend objects [list wire $layer $x1 $y1 $x2 $y2 $length]
        }
        set x $next_x
        set y $next_y
        set last_extension $extension
        set i $close
      }
      default {
        lassign [via_shape $token] bottom top
        lappend objects [list via $token $x $y]
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
        set width [wire_width $layer $rule]
      }
    }
  }
  return $objects
}

proc object_shapes {objects} {
  set shapes {}
  foreach object $objects {
    if {[lindex $object 0] ne "via"} {
      lappend shapes [lrange $object 1 5]
      continue
    }
    lassign $object - name x y
    foreach box [lindex [via_shape $name] 2] {
      lassign $box layer x1 y1 x2 y2
      lappend shapes [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
  return $shapes
}

proc statement_shapes {statement rule} { object_shapes [statement_objects $statement $rule] }

proc shape_layers {shapes} { lsort -unique [lmap shape $shapes { lindex $shape 0 }] }

# Layers in the order of the masks, each cut above its routing layer
proc mask_order {layers} {
  set ordered {}
  foreach routing $::routing_layers cut $::cut_layers {
    foreach layer [list $routing $cut] {
      if {$layer ne "" && $layer in $layers} { lappend ordered $layer }
    }
  }
  return $ordered
}

proc touches_layers {shapes layers} {
  foreach layer [shape_layers $shapes] {
    if {$layer in $layers} { return 1 }
  }
  return 0
}

# Pin shapes
# Pins are named by lists, so that the backslashes in instance names survive.
proc iterm_key {iterm} { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }

proc pin_name {key} { join $key / }

proc iterm_shapes {iterm} {
  lmap item [$iterm getGeometries] {
    lassign $item layer rect
    list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }
}

proc net_pins {net} {
  set pins [dict create]
  foreach iterm [$net getITerms] { dict set pins [iterm_key $iterm] [iterm_shapes $iterm] }
  foreach bterm [$net getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set pins [list PIN [$bterm getName]] $shapes
  }
  return $pins
}

# Neighbours and pins of each wiring element
proc wiring_graph {elements pins} {
  set by_layer [dict create]
  set index 0
  foreach shapes $elements {
    foreach shape $shapes { dict lappend by_layer [lindex $shape 0] [list {*}$shape $index] }
    incr index
  }
  dict for {pin shapes} $pins {
    foreach shape $shapes { dict lappend by_layer [lindex $shape 0] [list {*}$shape [list pin $pin]] }
  }
  set neighbours [dict create]
  set touched [dict create]
  for {set element 0} {$element < $index} {incr element} {
    dict set neighbours $element {}
    dict set touched $element {}
  }
  set pairs [dict create]
  dict for {layer boxes} $by_layer {
    set boxes [lsort -integer -index 1 $boxes]
    set count [llength $boxes]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $boxes $i] - x1 y1 x2 y2 owner
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $boxes $j] - u1 v1 u2 v2 other
        if {$u1 > $x2} break
        if {$other eq $owner || $v1 > $y2 || $v2 < $y1} continue
        set owner_pin [expr {[llength $owner] == 2}]
        set other_pin [expr {[llength $other] == 2}]
        if {$owner_pin && $other_pin} continue
        if {$owner_pin || $other_pin} {
          if {$owner_pin} { lassign [list $other [lindex $owner 1]] element pin } else { lassign [list $owner [lindex $other 1]] element pin }
          if {[dict exists $pairs [list $element pin $pin]]} continue
          dict set pairs [list $element pin $pin] 1
          dict lappend touched $element $pin
          continue
        }
        if {[dict exists $pairs [list $owner $other]]} continue
        dict set pairs [list $owner $other] 1
        dict set pairs [list $other $owner] 1
        dict lappend neighbours $owner $other
        dict lappend neighbours $other $owner
      }
    }
  }
  list $neighbours $touched
}

# Groups of pins that a wiring joins
proc pin_groups {elements pins} {
  lassign [wiring_graph $elements $pins] neighbours touched
  set group [dict create]
  set groups {}
  dict for {element others} $neighbours {
    if {[dict exists $group $element]} continue
    set members {}
    set queue [list $element]
    dict set group $element 1
    while {[llength $queue] > 0} {
      set queue [lassign $queue current]
      lappend members {*}[dict get $touched $current]
      foreach other [dict get $neighbours $current] {
        if {[dict exists $group $other]} continue
        dict set group $other 1
        lappend queue $other
      }
    }
    if {[llength $members] > 0} { lappend groups [lsort -unique $members] }
  }
  # join groups that share a pin
  set merged {}
  foreach members $groups {
    set joined $members
    set rest {}
    foreach other $merged {
      set common 0
      foreach pin $other {
        if {$pin in $joined} { set common 1; break }
      }
      if {$common} { set joined [lsort -unique [concat $joined $other]] } else { lappend rest $other }
    }
    set merged [concat $rest [list $joined]]
  }
  foreach pin [dict keys $pins] {
    set found 0
    foreach members $merged {
      if {$pin in $members} { set found 1; break }
    }
    if {!$found} { lappend merged [list $pin] }
  }
  return $merged
}

# Cut a wiring back from the pins that left its net
# Starting at the removed pins, an element goes while it touches no kept pin
# and its live neighbours stay joined without it. Overlapping shapes (a via,
# its wire and a patch) form small loops, so a plain count of neighbours
# would stop at the first via. Patches that still touch live wiring stay.
# Returns the indices of the elements that go.
proc joined_without {element neighbours alive} {
  set targets [dict create]
  foreach other [dict get $neighbours $element] {
    if {[dict get $alive $other]} { dict set targets $other 1 }
  }
  if {[dict size $targets] <= 1} { return 1 }
  set first [lindex [dict keys $targets] 0]
  set seen [dict create $first 1 $element 1]
  set queue [list $first]
  set found 1
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach other [dict get $neighbours $current] {
      if {[dict exists $seen $other] || ![dict get $alive $other]} continue
      dict set seen $other 1
      lappend queue $other
      if {[dict exists $targets $other] && [incr found] == [dict size $targets]} { return 1 }
    }
  }
  return 0
}

proc trim_branches {elements objects pins kept removed} {
  lassign [wiring_graph $elements $pins] neighbours touched
  set alive [dict create]
  set queue {}
  dict for {element pin_list} $touched {
    dict set alive $element 1
    foreach pin $pin_list {
      if {$pin in $removed} { lappend queue $element; break }
    }
  }
  set cut {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue element]
    if {![dict get $alive $element]} continue
    set serves 0
    foreach pin [dict get $touched $element] {
      if {$pin in $kept} { set serves 1; break }
    }
    if {$serves || ![joined_without $element $neighbours $alive]} continue
    dict set alive $element 0
    lappend cut $element
    foreach other [dict get $neighbours $element] {
      if {[dict get $alive $other]} { lappend queue $other }
    }
  }
  set result {}
  foreach element $cut {
    if {[lindex $objects $element 0 0] eq "rect"} {
      set touches 0
      foreach other [dict get $neighbours $element] {
        if {[dict get $alive $other]} { set touches 1; break }
      }
      if {$touches} continue
    }
    lappend result $element
  }
  lsort -integer $result
}

# Wire length by layer and via count by cut layer of some statements
proc wiring_amounts {statement_list rule} {
  set amounts [dict create]
  foreach statement $statement_list {
    foreach object [statement_objects $statement $rule] {
      switch [lindex $object 0] {
        wire { dict incr amounts [lindex $object 1] [lindex $object 6] }
        via {
          foreach box [lindex [via_shape [lindex $object 1]] 2] {
            set layer [lindex $box 0]
            if {[[$::tech findLayer $layer] getType] eq "CUT"} { dict incr amounts $layer 1 }
          }
        }
      }
    }
  }
  return $amounts
}

proc format_amounts {amounts kind} {
  set words {}
  foreach layer [mask_order [dict keys $amounts]] {
    if {$kind eq "vias" && $layer in $::cut_layers} { lappend words "$layer [dict get $amounts $layer]" }
    if {$kind eq "wire" && $layer ni $::cut_layers} {
      lappend words [format "%s %.2f" $layer [expr {double([dict get $amounts $layer]) / $::dbu}]]
    }
  }
  if {[llength $words] == 0} { return none }
  join $words ", "
}

# Clip a new wire where it runs along a kept wire of its net
# The router ends some wires inside an anchor. Cutting them back to the
# anchor's end leaves the same metal and makes the joint end to end, as the
# router's own joints are, so that a wiring check finds no overlap.
proc plain_wire {statement} {
  set tokens [regexp -all -inline {\S+} $statement]
  if {[llength $tokens] != 9 || [lindex $tokens 1] ne "(" || [lindex $tokens 5] ne "(" || [lindex $tokens 8] ne ")"} { return "" }
  lassign $tokens layer - x1 y1 - - x2 y2
  if {$x1 eq "*" || $y1 eq "*"} { return "" }
  if {$x2 eq "*"} { set x2 $x1 }
  if {$y2 eq "*"} { set y2 $y1 }
  list $layer $x1 $y1 $x2 $y2
}

proc clip_wire {statement kept_wires} {
  set wire [plain_wire $statement]
  if {$wire eq ""} { return $statement }
  lassign $wire layer x1 y1 x2 y2
  set changed 0
  foreach other $kept_wires {
    lassign $other other_layer u1 v1 u2 v2
    if {$other_layer ne $layer} continue
    if {$y1 == $y2 && $v1 == $v2 && $y1 == $v1 && $x1 != $x2} {
      lassign [list x1 x2 [expr {min($u1, $u2)}] [expr {max($u1, $u2)}]] first second low high
    } elseif {$x1 == $x2 && $u1 == $u2 && $x1 == $u1 && $y1 != $y2} {
      lassign [list y1 y2 [expr {min($v1, $v2)}] [expr {max($v1, $v2)}]] first second low high
    } else {
      continue
    }
    set first_inside [expr {[set $first] >= $low && [set $first] <= $high}]
    set second_inside [expr {[set $second] >= $low && [set $second] <= $high}]
    if {$first_inside && $second_inside} { return "" }
    if {$first_inside} {
      set $first [expr {[set $second] > $high ? $high : $low}]
      set changed 1
    } elseif {$second_inside} {
      set $second [expr {[set $first] > $high ? $high : $low}]
      set changed 1
    }
  }
  if {!$changed} { return $statement }
  if {$y1 == $y2} { return "$layer ( $x1 $y1 ) ( $x2 * )" }
  return "$layer ( $x1 $y1 ) ( * $y2 )"
}

# Statements that one list holds more often than the other
proc multiset_difference {first second} {
  set counts [dict create]
  foreach item $second { dict incr counts $item }
  set extra {}
  foreach item $first {
    if {[dict exists $counts $item] && [dict get $counts $item] > 0} {
      dict incr counts $item -1
    } else {
      lappend extra $item
    }
  }
  return $extra
}

# Read the inputs
set run_start [clock seconds]
foreach name {METAL_START_DEF METAL_EDIT_DEF METAL_CHANGED METAL_DEF_OUT METAL_REPORT} {
  if {![info exists ::env($name)]} { error "metal route: $name is not set" }
}
set start_def $::env(METAL_START_DEF)
set edit_def $::env(METAL_EDIT_DEF)
set changed_file $::env(METAL_CHANGED)
set def_out $::env(METAL_DEF_OUT)
set report_file $::env(METAL_REPORT)
set report_root [file rootname $report_file]
file mkdir [file dirname $def_out] [file dirname $report_file]

# Read the list of changes
# Names are kept as the database writes them, backslashes included, so the
# lines are split on white space and not read as Tcl lists.
set changes [dict create]
set new_nets {}
set channel [open $changed_file]
set line_number 0
foreach line [split [read $channel] \n] {
  incr line_number
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} continue
  set kind [lindex $words 0]
  set name [lindex $words 1]
  if {$kind eq "new" && [llength $words] == 2} {
    lappend new_nets $name
    if {![dict exists $changes $name]} { dict set changes $name {} }
  } elseif {$kind in {added removed} && [llength $words] == 4} {
    dict lappend changes $name [list $kind [lindex $words 2] [lindex $words 3]]
  } else {
    error "metal route: line $line_number of $changed_file is not 'new NET', 'added NET INST PIN' or 'removed NET INST PIN'"
  }
}
close $channel
puts "metal route: [dict size $changes] changed nets, [llength $new_nets] of them new"

# Read the edited layout
set start [clock seconds]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $edit_def
set_thread_count $threads
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the held layers
set top_index [lsearch -exact $routing_layers [lindex $metal_route_layers 1]]
set route_layers [layer_range {*}$metal_route_layers]
set held_layers [mask_order [concat [lrange $routing_layers $top_index+1 end] [lrange $cut_layers $top_index end]]]
set allowed_layers [concat [lrange $routing_layers 0 $top_index] [lrange $cut_layers 0 $top_index-1]]
puts "metal route: new wires on [join $route_layers {, }], held layers [join $held_layers {, }]"

# Read the wiring of both layouts
set start_lines [read_def_lines $start_def]
set start_nets [read_def_nets $start_lines NETS]
set start_special [read_def_nets $start_lines SPECIALNETS]
set start_components [def_section $start_lines COMPONENTS]
unset start_lines
set edit_lines [read_def_lines $edit_def]
set edit_nets [read_def_nets $edit_lines NETS]
stage_time "reading" $start

# Check the changes against the edited layout
# A list written through Tcl lists can lose the backslashes before the
# brackets of a name, so a name is looked up as given and then escaped.
proc find_object {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} { set object [$::block find$kind [string map {\\ {} [ \\[ ] \\]} $name]] }
  return $object
}

set checked [dict create]
set checked_new {}
dict for {name lines} $changes {
  set net [find_object Net $name]
  if {$net eq "NULL"} { error "metal route: changed net $name is not in $edit_def" }
  set net_name [$net getName]
  if {[$net isSpecial]} { error "metal route: changed net $net_name is a special net" }
  if {$name in $new_nets} {
    if {[dict exists $start_nets $net_name]} { error "metal route: new net $net_name is already in $start_def" }
    if {[llength [lindex [dict get $edit_nets $net_name] 1]] > 0} { error "metal route: new net $net_name carries wiring" }
    lappend checked_new $net_name
  }
  set checked_lines {}
  foreach change $lines {
    lassign $change kind inst_name pin
    set inst [find_object Inst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} { error "metal route: no pin $inst_name/$pin for $kind $net_name" }
    set on_net [expr {[[$inst findITerm $pin] getNet] eq $net}]
    if {$kind eq "added" && !$on_net} { error "metal route: $inst_name/$pin is listed as added to $net_name but is not on it" }
    if {$kind eq "removed" && $on_net} { error "metal route: $inst_name/$pin is listed as removed from $net_name but is still on it" }
    lappend checked_lines [list $kind [$inst getName] $pin]
  }
  dict lappend checked $net_name {*}$checked_lines
}
set changes $checked
set new_nets $checked_new

# Sort the changed nets
# A net whose start wiring stays below the held layers is routed anew. Any
# other keeps its start wiring, cut back from removed pins, and each added pin
# is joined to the nearest wire of the net on the new layers.
set plans [dict create]
foreach name [lsort [dict keys $changes]] {
  set net [$block findNet $name]
  lassign [dict get $edit_nets $name] header wiring
  set rule [net_rule $header]
  set objects [lmap statement [statements $wiring] { statement_objects $statement $rule }]
  set elements [lmap list $objects { object_shapes $list }]
  set held 0
  foreach shapes $elements {
    if {[touches_layers $shapes $held_layers]} { set held 1; break }
  }
  set added {}
  set removed {}
  foreach change [dict get $changes $name] {
    lassign $change kind inst_name pin
    lappend $kind [list $inst_name $pin]
  }
  if {!$held} {
    dict set plans $name [dict create method anew kept {} cut 0 added $added removed $removed]
    puts "metal route: net $name is routed anew"
    continue
  }

  # Trim the branches of removed pins
  set pins [net_pins $net]
  set kept_pins [lmap pin [dict keys $pins] { if {$pin in $added} continue; set pin }]
  foreach pin $removed {
    lassign $pin inst_name pin_name
    dict set pins $pin [iterm_shapes [[$block findInst $inst_name] findITerm $pin_name]]
  }
  set cut {}
  if {[llength $removed] > 0} {
    set cut [trim_branches $elements $objects $pins $kept_pins $removed]
  }
  foreach element $cut {
    foreach layer [shape_layers [lindex $elements $element]] {
      if {$layer in $held_layers} {
        error "metal route: net $name reaches its removed pins ([join [lmap pin $removed { pin_name $pin }] {, }]) through $layer, which is held ([lindex $wiring $element 1])"
      }
    }
  }
  set kept_items {}
  set kept_objects {}
  set kept_elements {}
  for {set element 0} {$element < [llength $wiring]} {incr element} {
    if {$element in $cut} continue
    lappend kept_items [lindex $wiring $element]
    lappend kept_objects [lindex $objects $element]
    lappend kept_elements [lindex $elements $element]
  }
  if {[llength $removed] > 0} {
    set removed_pins [dict filter $pins script {pin shapes} { expr {$pin in $removed} }]
    lassign [wiring_graph $kept_elements $removed_pins] - touched
    dict for {element pin_list} $touched {
      if {[llength $pin_list] > 0} {
        error "metal route: net $name keeps wiring on its removed pin [pin_name [lindex $pin_list 0]] after the cut ([lindex $kept_items $element 1])"
      }
    }
  }

  # Choose a wire of the net for each added pin
  # The anchor is a plain wire on the new layers at least three pitches long,
  # so that the router finds a way in away from its ends.
  set anchors [dict create]
  foreach pin $added {
    lassign $pin inst_name pin_name
    lassign [[[$block findInst $inst_name] findITerm $pin_name] getAvgXY] - pin_x pin_y
    set best ""
    set best_distance ""
    for {set element 0} {$element < [llength $kept_objects]} {incr element} {
      set list [lindex $kept_objects $element]
      if {[llength $list] != 1 || [lindex $list 0 0] ne "wire"} continue
      lassign [lindex $list 0] - layer x1 y1 x2 y2
      if {$layer ni $route_layers} continue
      set reach [expr {3 * [[$tech findLayer $layer] getPitch]}]
      if {max($x2 - $x1, $y2 - $y1) < $reach} continue
      set distance [expr {max($x1 - $pin_x, 0, $pin_x - $x2) + max($y1 - $pin_y, 0, $pin_y - $y2)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $element
        set best_distance $distance
      }
    }
    if {$best eq ""} { error "metal route: net $name has no wire on [join $route_layers {, }] to join $inst_name/$pin_name to" }
    dict lappend anchors $best $pin
  }
  dict set plans $name [dict create method kept kept $kept_items objects $kept_objects anchors $anchors \
    cut [llength $cut] added $added removed $removed]
  puts "metal route: net $name keeps its wiring less [llength $cut] statements, [llength $added] added pins join it"
}

# Hold every other net as special wiring
# The router moves the wires of regular nets to make way, whatever their
# status, so only special wiring stays where it is.
set start [clock seconds]
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changes [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held_nets $net
}
puts "metal route: [llength $held_nets] nets held as special wiring"

# Keep new wires a non-default rule's spacing from held nets of that rule
# Special wiring carries no rule, so each shape gets a blockage that reaches
# out by the rule's spacing less the layer's own. The lowest new layer stays
# free, so that pins under a clock wire can still be reached.
set keepout_count 0
dict for {name entry} $edit_nets {
  if {[dict exists $changes $name]} continue
  set rule [net_rule [lindex $entry 0]]
  if {$rule eq ""} continue
  set ndr [$block findNonDefaultRule $rule]
  foreach statement [statements [lindex $entry 1]] {
    foreach shape [statement_shapes $statement $rule] {
      lassign $shape layer x1 y1 x2 y2
      if {$layer ni [lrange $route_layers 1 end]} continue
      set tech_layer [$tech findLayer $layer]
      set extra [expr {[[$ndr getLayerRule $tech_layer] getSpacing] - [$tech_layer getSpacing]}]
      if {$extra <= 0} continue
      odb::dbObstruction_create $block $tech_layer [expr {$x1 - $extra}] [expr {$y1 - $extra}] [expr {$x2 + $extra}] [expr {$y2 + $extra}]
      incr keepout_count
    }
  }
}
puts "metal route: $keepout_count blockages keep the spacing of non-default rules"

# Prepare the changed nets
# A kept net's wiring becomes special wiring of its own, which the router
# does not count as joining pins. Where pins join such a net, it keeps only
# those pins and gains a block pin over each anchor wire for them to reach.
proc add_special_wiring {net objects} {
  set swire [odb::dbSWire_create $net ROUTED]
  foreach object $objects {
    if {[lindex $object 0] eq "via"} {
      lassign $object - name x y
      odb::dbSBox_create $swire [find_via $name] $x $y NONE
    } else {
      lassign $object - layer x1 y1 x2 y2
      odb::dbSBox_create $swire [$::tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
    }
  }
}

set anchor_terms {}
set routed_count 0
dict for {name plan} $plans {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  if {[dict get $plan method] eq "anew"} {
    incr routed_count
    continue
  }
  set anchors [dict get $plan anchors]
  set objects {}
  set index 0
  foreach list [dict get $plan objects] {
    if {![dict exists $anchors $index]} { lappend objects {*}$list }
    incr index
  }
  add_special_wiring $net $objects
  lappend held_nets $net
  if {[dict size $anchors] == 0} {
    $net setSpecial
    continue
  }
  foreach iterm [$net getITerms] {
    if {[iterm_key $iterm] ni [dict get $plan added]} { $iterm disconnect }
  }
  dict for {element pins} $anchors {
    lassign [lindex [dict get $plan objects] $element 0] - layer x1 y1 x2 y2
    set bterm [odb::dbBTerm_create $net metal_route_anchor_[llength $anchor_terms]]
    $bterm setIoType INPUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus PLACED
    lappend anchor_terms $bterm
  }
  incr routed_count
}
puts "metal route: [dict size $plans] changed nets, $routed_count to route, [llength $anchor_terms] anchor wires"
stage_time "preparation" $start

# Route the changed nets on the new layers
# The router counts shorts between a kept net's special wiring and the pins
# taken off that net for the route, and between the blockages and the wiring
# that they surround. None of these is in the result, which is checked once
# it is read back.
set start [clock seconds]
set cell_count [llength [$block getInsts]]
set_routing_layers -signal [join $metal_route_layers -]
set anew_count [llength [dict keys [dict filter $plans script {name plan} { expr {[dict get $plan method] eq "anew"} }]]]
if {$anew_count > 0} {
  global_route -congestion_report_file ${report_root}_congestion.rpt
}
if {$routed_count > 0} {
  detailed_route -bottom_routing_layer [lindex $metal_route_layers 0] -top_routing_layer [lindex $metal_route_layers 1] \
    -output_drc ${report_root}_drc_router.rpt -verbose 1
}
if {[llength [$block getInsts]] != $cell_count} {
  error "metal route: the router changed the cell count from $cell_count to [llength [$block getInsts]]"
}
stage_time "routing" $start

# Write the routed changed nets
# Special wiring of single shapes cannot always be written as DEF paths, and
# only the changed nets are read back, so the held wiring goes first.
foreach net $held_nets {
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
}
foreach bterm $anchor_terms { odb::dbBTerm_destroy $bterm }
set routed_def [file rootname $def_out]_routed.def
write_def $routed_def
set routed_nets [read_def_nets [read_def_lines $routed_def] NETS]
file delete $routed_def

# Join the new wiring to the kept wiring
# The router draws patches under an anchor pin, which only repeat the anchor
# wire, so those are left out.
set final_wiring [dict create]
set repeated_count 0
set clipped_count 0
dict for {name plan} $plans {
  set new_wiring [expr {[dict exists $routed_nets $name] ? [lindex [dict get $routed_nets $name] 1] : {}}]
  set wiring [dict get $plan kept]
  set kept_statements [statements $wiring]
  set kept_wires {}
  foreach statement $kept_statements {
    set wire [plain_wire $statement]
    if {$wire ne ""} { lappend kept_wires $wire }
  }
  set anchor_boxes {}
  if {[dict get $plan method] eq "kept"} {
    foreach element [dict keys [dict get $plan anchors]] {
      lappend anchor_boxes [lrange [lindex [dict get $plan objects] $element 0] 1 5]
    }
  }
  foreach item $new_wiring {
    if {[string trim [lindex $item 1]] in $kept_statements} continue
    set objects [statement_objects [lindex $item 1] ""]
    set covered [expr {[llength $anchor_boxes] > 0}]
    foreach object $objects {
      set inside 0
      if {[lindex $object 0] eq "rect"} {
        lassign $object - layer x1 y1 x2 y2
        foreach box $anchor_boxes {
          lassign $box box_layer u1 v1 u2 v2
          if {$layer eq $box_layer && $x1 >= $u1 && $y1 >= $v1 && $x2 <= $u2 && $y2 <= $v2} { set inside 1; break }
        }
      }
      if {!$inside} { set covered 0; break }
    }
    if {$covered} {
      incr repeated_count
      continue
    }
    set statement [clip_wire [string trim [lindex $item 1]] $kept_wires]
    if {$statement ne [string trim [lindex $item 1]]} {
      incr clipped_count
      if {$statement eq ""} continue
      set item [list [lindex $item 0] $statement]
    }
    lappend wiring $item
  }
  dict set final_wiring $name $wiring
}
puts "metal route: $repeated_count patches under anchor pins left out, $clipped_count new wires clipped at kept wires"

# Splice the changed nets into the edited DEF
proc write_result {} {
  set channel [open $::def_out w]
  set section ""
  set skipping 0
  foreach line $::edit_lines {
    if {$skipping} {
      if {[regexp {;\s*$} $line]} { set skipping 0 }
      continue
    }
    if {[regexp {^(NETS|SPECIALNETS|END NETS|END SPECIALNETS)\y} $line -> word]} { set section $word }
    if {$section eq "NETS" && [regexp {^\s*- (\S+)} $line -> name] && [dict exists $::final_wiring $name]} {
      lassign [dict get $::edit_nets $name] header - trailer
      puts $channel [format_net_entry $header [dict get $::final_wiring $name] $trailer]
      set skipping [expr {![regexp {;\s*$} $line]}]
      continue
    }
    puts $channel $line
  }
  close $channel
  puts "metal route: wrote $::def_out"
}

proc read_result {} {
  ord::clear
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
  read_def $::def_out
  set_thread_count $::threads
  set ::tech [ord::get_db_tech]
  set ::block [ord::get_db_block]
  set ::via_shapes [dict create]
}

write_result

# Read the result back
set start [clock seconds]
read_result

# Bridge antenna violations on the new layers
# Only metal bridges are allowed, since the release adds no cell.
set bridged {}
set antenna_count [check_antennas]
if {$antenna_count > 0} {
  set cell_count [llength [$block getInsts]]
  set_routing_layers -signal [join $metal_route_layers -]
  repair_antennas $diode_cell -jumper_only
  if {[llength [$block getInsts]] != $cell_count} {
    error "metal route: antenna repair changed the cell count from $cell_count to [llength [$block getInsts]]"
  }
  set bridged_def [file rootname $def_out]_bridged.def
  write_def $bridged_def
  set bridged_nets [read_def_nets [read_def_lines $bridged_def] NETS]
  file delete $bridged_def
  set result_nets [read_def_nets [read_def_lines $def_out] NETS]
  dict for {name entry} $bridged_nets {
    if {[statements [lindex $entry 1]] eq [statements [lindex [dict get $result_nets $name] 1]]} continue
    if {![dict exists $final_wiring $name]} { error "metal route: antenna repair changed the wiring of net $name, which is not in the list" }
    dict set final_wiring $name [lindex $entry 1]
    lappend bridged $name
  }
  unset result_nets bridged_nets
  puts "metal route: $antenna_count antenna violations, bridged on [join $bridged {, }]"
  write_result
  read_result
}
unset edit_lines
set out_lines [read_def_lines $def_out]
set out_nets [read_def_nets $out_lines NETS]
set out_special [read_def_nets $out_lines SPECIALNETS]
set same_components [expr {[def_section $out_lines COMPONENTS] eq $start_components}]
unset out_lines start_components

# Check design rules and antennas
drt::check_drc -output_file ${report_root}_drc.rpt
set channel [open ${report_root}_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set antenna_count [check_antennas -report_file ${report_root}_antennas.rpt]
puts "metal route: $drc_count design rule violations, $antenna_count antenna violations"

# Check that each changed net joins all of its pins
set open_nets {}
dict for {name wiring} $final_wiring {
  set net [$block findNet $name]
  set pins [net_pins $net]
  if {[dict size $pins] < 2} continue
  set rule [net_rule [lindex [dict get $out_nets $name] 0]]
  set elements [lmap statement [statements [lindex [dict get $out_nets $name] 1]] { statement_shapes $statement $rule }]
  set groups [pin_groups $elements $pins]
  if {[llength $groups] > 1} {
    lappend open_nets $name
    puts "metal route: net $name falls into [llength $groups] parts: [join [lmap group $groups { join [lmap pin $group { pin_name $pin }] {, } }] { | }]"
  }
}

# Compare the wiring with the start
proc held_statements {wiring rule} {
  lsort [lmap statement [statements $wiring] {
    if {![touches_layers [statement_shapes $statement $rule] $::held_layers]} continue
    set statement
  }]
}

set via_names [dict create]
foreach via [concat [$tech getVias] [$block getVias]] { dict set via_names [$via getName] 1 }
proc special_held_statements {wiring} {
  lsort [lmap statement [statements $wiring] {
    set layers [list [lindex $statement 0]]
    foreach token [regexp -all -inline {\S+} $statement] {
      if {[dict exists $::via_names $token]} { lappend layers {*}[shape_layers [lindex [via_shape $token] 2]] }
    }
    set held 0
    foreach layer $layers {
      if {$layer in $::held_layers} { set held 1; break }
    }
    if {!$held} continue
    set statement
  }]
}

set unchanged_count 0
set unchanged_differ {}
set held_differ {}
foreach name [lsort -unique [concat [dict keys $start_nets] [dict keys $out_nets]]] {
  set start_entry [expr {[dict exists $start_nets $name] ? [dict get $start_nets $name] : {{} {} {}}}]
  set out_entry [expr {[dict exists $out_nets $name] ? [dict get $out_nets $name] : {{} {} {}}}]
  if {![dict exists $changes $name]} {
    incr unchanged_count
    if {[lindex $start_entry 1] ne [lindex $out_entry 1]} { lappend unchanged_differ $name }
    continue
  }
  set rule [net_rule [lindex $out_entry 0]]
  if {[held_statements [lindex $start_entry 1] $rule] ne [held_statements [lindex $out_entry 1] $rule]} { lappend held_differ $name }
}
foreach name [lsort -unique [concat [dict keys $start_special] [dict keys $out_special]]] {
  set start_wiring [expr {[dict exists $start_special $name] ? [lindex [dict get $start_special $name] 1] : {}}]
  set out_wiring [expr {[dict exists $out_special $name] ? [lindex [dict get $out_special $name] 1] : {}}]
  if {[special_held_statements $start_wiring] ne [special_held_statements $out_wiring]} { lappend held_differ $name }
}
puts "metal route: $unchanged_count unchanged nets, [llength $unchanged_differ] with other wiring than the start"
puts "metal route: [llength $held_differ] nets with other wiring on the held layers than the start"

# Sum the changes of each net
set changed_layers {}
set net_lines {}
dict for {name plan} $plans {
  set rule [net_rule [lindex [dict get $out_nets $name] 0]]
  set start_statements [expr {[dict exists $start_nets $name] ? [statements [lindex [dict get $start_nets $name] 1]] : {}}]
  set out_statements [statements [lindex [dict get $out_nets $name] 1]]
  set new_statements [multiset_difference $out_statements $start_statements]
  set gone_statements [multiset_difference $start_statements $out_statements]
  set layers {}
  foreach statement [concat $new_statements $gone_statements] {
    lappend layers {*}[shape_layers [statement_shapes $statement $rule]]
  }
  set layers [mask_order $layers]
  lappend changed_layers {*}$layers
  if {[dict get $plan method] eq "anew"} {
    set action "routed anew"
  } else {
    set action "start wiring kept"
    if {[dict get $plan cut] > 0} { append action ", [dict get $plan cut] statements cut back from removed pins" }
    set joined [concat {*}[dict values [dict get $plan anchors]]]
    if {[llength $joined] > 0} { append action ", [llength $joined] added pins joined to it" }
  }
  if {$name in $bridged} { append action ", bridged for antennas" }
  lappend net_lines "net $name"
  lappend net_lines "  action $action"
  foreach kind {added removed} {
    foreach pin [dict get $plan $kind] { lappend net_lines "  pin $kind [pin_name $pin]" }
  }
  set added_amounts [wiring_amounts $new_statements $rule]
  set removed_amounts [wiring_amounts $gone_statements $rule]
  lappend net_lines "  wire added (um) [format_amounts $added_amounts wire]"
  lappend net_lines "  vias added [format_amounts $added_amounts vias]"
  lappend net_lines "  wire removed (um) [format_amounts $removed_amounts wire]"
  lappend net_lines "  vias removed [format_amounts $removed_amounts vias]"
  lappend net_lines "  layers [expr {[llength $layers] > 0 ? [join $layers { }] : {none}}]"
}
set ordered_layers [mask_order $changed_layers]
set forbidden [lmap layer $ordered_layers { if {$layer in $allowed_layers} continue; set layer }]
stage_time "checks" $start

# Write the report
set channel [open $report_file w]
puts $channel "start $start_def"
puts $channel "edit $edit_def"
puts $channel "changes $changed_file"
puts $channel "output $def_out"
puts $channel "new wire layers [join $route_layers { }]"
puts $channel "held layers [join $held_layers { }]"
puts $channel "changed nets [dict size $plans]"
puts $channel [join $net_lines \n]
puts $channel "changed layers [join $ordered_layers { }]"
puts $channel "changed layers outside the new wire layers [expr {[llength $forbidden] > 0 ? [join $forbidden { }] : {none}}]"
puts $channel "cells as in the start [expr {$same_components ? "yes" : "no"}]"
puts $channel "open changed nets [llength $open_nets]"
puts $channel "unchanged nets $unchanged_count"
puts $channel "unchanged nets with other wiring [llength $unchanged_differ]"
puts $channel "nets with other held wiring [llength $held_differ]"
puts $channel "design rule violations $drc_count"
puts $channel "antenna violations $antenna_count"
puts $channel "run time [expr {[clock seconds] - $run_start}] s"
close $channel
puts "metal route: wrote $report_file"

# Fail where the result breaks the contract
set failures {}
if {$drc_count > 0} { lappend failures "$drc_count design rule violations (${report_root}_drc.rpt)" }
if {$antenna_count > 0} { lappend failures "$antenna_count antenna violations (${report_root}_antennas.rpt)" }
if {!$same_components} { lappend failures "the cells differ from the start" }
if {[llength $open_nets] > 0} { lappend failures "open nets [join $open_nets {, }]" }
if {[llength $unchanged_differ] > 0} { lappend failures "unchanged nets with other wiring: [join [lrange $unchanged_differ 0 9] {, }]" }
if {[llength $held_differ] > 0} { lappend failures "nets with other wiring on held layers: [join [lrange $held_differ 0 9] {, }]" }
if {[llength $forbidden] > 0} { lappend failures "new wiring on [join $forbidden {, }]" }
if {[llength $failures] > 0} { error "metal route: [join $failures {; }]" }
puts "metal route: done in [expr {[clock seconds] - $run_start}] s"
