# Spare clusters and decap fill

# Find the grid tiles that hold logic
# Only core cells count, so that taps, fill, decaps, antenna diodes and
# macros leave a tile empty. Each tile with enough logic gets one cluster at
# the centre of its logic cells. A block that sets spare_clusters holds the
# grid to that count, as a frozen release's spare ECO must.
proc spare_tiles {block label} {
  global spare_pitch spare_min_cells spare_clusters decap_pattern
  set core [$block getCoreArea]
  set core_x [$core xMin]
  set core_y [$core yMin]
  set pitch [expr {round($spare_pitch * [$block getDbUnitsPerMicron])}]
  set tiles [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![$inst isPlaced] || [string match $decap_pattern [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set tile [list [expr {($y - $core_y) / $pitch}] [expr {($x - $core_x) / $pitch}]]
    if {![dict exists $tiles $tile]} { dict set tiles $tile {0 0 0} }
    lassign [dict get $tiles $tile] count sum_x sum_y
    dict set tiles $tile [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
  }
  set targets {}
  foreach tile [lsort -index 1 -integer [lsort -index 0 -integer [dict keys $tiles]]] {
    lassign [dict get $tiles $tile] count sum_x sum_y
    if {$count < $spare_min_cells} continue
    lappend targets [list $tile $count [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  puts "$label: [llength $targets] of [dict size $tiles] tiles of $spare_pitch um hold $spare_min_cells or more logic cells"
  if {[info exists spare_clusters] && [llength $targets] != $spare_clusters} {
    foreach target $targets { puts "$label: tile [lindex $target 0] holds [lindex $target 1] cells" }
    error "$label: the grid gives [llength $targets] clusters, the settings ask for $spare_clusters"
  }
  return $targets
}

# Find the places of the focus clusters
# The cells of each pattern are cut into as many slices as it asks for
# clusters, along the longer side of their bounding box, and each cluster
# goes to the centre of its slice.
proc spare_focus_places {block label} {
  global spare_focus
  set targets {}
  foreach {pattern clusters} $spare_focus {
    set points {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced] || ![string match $pattern [$inst getName]]} continue
      set box [$inst getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $points] < $clusters} {
      error "$label: $pattern matches [llength $points] placed cells, too few for $clusters clusters"
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set points [lsort -integer -index [expr {$wide ? 0 : 1}] $points]
    set count [llength $points]
    for {set slice 0} {$slice < $clusters} {incr slice} {
      set part [lrange $points [expr {$slice * $count / $clusters}] [expr {($slice + 1) * $count / $clusters - 1}]]
      set sum_x 0
      set sum_y 0
      foreach point $part {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
      }
      lappend targets [list "$pattern $slice" [llength $part] [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]]
    }
    puts "$label: $clusters focus clusters over the [llength $points] cells of $pattern"
  }
  return $targets
}

# Create one cluster at a point
# The tie cell's low output drives every spare input, clock, reset and data
# included, and every output is left open. Returns the new cells and the
# tie net.
proc create_spare_cluster {block prefix x y} {
  global tie_cell tie_low_pin spare_cluster spare_masters
  set db [ord::get_db]
  set tie [odb::dbInst_create $block [$db findMaster $tie_cell] ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
  [$tie findITerm $tie_low_pin] connect $tie_net
  set cells [list $tie]
  foreach {kind number} $spare_cluster {
    set master [$db findMaster [dict get $spare_masters $kind]]
    if {$master eq "NULL"} { error "spares: no master [dict get $spare_masters $kind] for $kind" }
    for {set index 0} {$index < $number} {incr index} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $tie_net }
      }
      lappend cells $inst
    }
  }
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  list $cells $tie_net
}

# Fill each free interval of every row with decaps, widest first
# Padded cells keep a free site on each side, and any remainder too narrow
# for a decap is left for fill. Returns the count, sites and area.
proc insert_decaps {block {label decaps}} {
  global padded_cells decap_cells
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set first_row [tcl::mathfunc::min {*}[lmap row [$block getRows] { [$row getBBox] yMin }]]
  set padded [dict create]
  foreach master $padded_cells { dict set padded $master 1 }
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set left [$box xMin]
    set right [$box xMax]
    if {[dict exists $padded [[$inst getMaster] getName]]} {
      incr left -$site_width
      incr right $site_width
    }
    set y [expr {$first_row + (([$box yMin] - $first_row) / $row_height) * $row_height}]
    for {} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend taken $y [list $left $right]
    }
  }

  set decap_masters [lmap name $decap_cells { $db findMaster $name }]
  set decap_count 0
  set decap_sites 0
  set decap_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set row_left [$box xMin]
    set row_right [$box xMax]
    set intervals [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
    lappend intervals [list $row_right $row_right]
    set x $row_left
    foreach interval $intervals {
      lassign $interval left right
      if {$right <= $row_left} continue
      set gap_end [expr {min($left, $row_right)}]
      foreach master $decap_masters {
        set width [$master getWidth]
        while {$x + $width <= $gap_end} {
          set inst [odb::dbInst_create $block $master DECAP_$decap_count]
          $inst setOrient [$row getOrient]
          $inst setLocation $x $y
          $inst setPlacementStatus LOCKED
          incr decap_count
          incr decap_sites [expr {$width / $site_width}]
          set decap_area [expr {$decap_area + (double($width) / $dbu) * (double($row_height) / $dbu)}]
          incr x $width
        }
      }
      set x [expr {max($x, $right)}]
      if {$x >= $row_right} break
    }
  }
  puts [format "%s: %d decaps over %d sites (%.0f um2)" $label $decap_count $decap_sites $decap_area]
  list $decap_count $decap_sites $decap_area
}

# Take the decaps out
# A stage that adds or moves cells takes them out with the fill and puts
# them back before it routes.
proc remove_decaps {block} {
  global decap_pattern
  set removed 0
  foreach inst [$block getInsts] {
    if {[string match $decap_pattern [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  if {$removed > 0} { puts "decaps: $removed decaps taken out" }
  return $removed
}
