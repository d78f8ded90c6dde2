# Spare cells of the routed layout

source flow/setup.tcl

set failures 0
proc fail {message} {
  global failures
  puts "spares: FAIL $message"
  incr failures
}

# Read the layout
set def [expr {[info exists ::env(SPARES_DEF)] ? $::env(SPARES_DEF) : "$build/6_final.def"}]
if {![file exists $def]} {
  puts "spares: FAIL, $def is missing"
  exit 1
}
puts "spares: reading $def"
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort the instances into spares, tie cells and flip-flops
# Spares are known by name alone, so that a spare on the wrong master is
# reported rather than taken for logic.
set spares {}
set ties [dict create]
set flops {}
set found [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    if {[regexp {^spare_([0-9]{2,})_tie$} $name -> cluster]} {
      dict lappend ties $cluster $inst
    } elseif {[regexp {^spare_([0-9]{2,})_(.+)_([0-9]+)$} $name -> cluster kind index]} {
      lappend spares [list $inst $cluster $kind]
      dict incr found $cluster,$kind
    } else {
      fail "$name is named like a spare but fits no spare or tie name"
    }
    continue
  }
  if {[string match $flop_pattern [[$inst getMaster] getName]]} { lappend flops $inst }
}
set clusters [lsort -unique [concat [dict keys $ties] [lmap spare $spares { lindex $spare 1 }]]]

# Count the grid clusters and the focus clusters
# Without spare_clusters in the settings, the count is the one that the
# placement stage derived from the grid, as its report gives it.
if {[info exists spare_clusters]} {
  set cluster_count $spare_clusters
  foreach {pattern focus_clusters} $spare_focus { incr cluster_count $focus_clusters }
} else {
  set placed_report $build/reports/3_place_spares.txt
  if {![file exists $placed_report]} {
    puts "spares: FAIL, $placed_report is missing"
    exit 1
  }
  set channel [open $placed_report]
  set head [gets $channel]
  close $channel
  if {[scan $head "clusters %d grid %d focus %d" cluster_count grid_count focus_count] != 3} {
    puts "spares: FAIL, $placed_report gives no cluster count"
    exit 1
  }
  set focus_asked 0
  foreach {pattern focus_clusters} $spare_focus { incr focus_asked $focus_clusters }
  if {$focus_count != $focus_asked || $grid_count + $focus_count != $cluster_count} {
    puts "spares: FAIL, $placed_report gives $grid_count grid and $focus_count focus clusters, the settings ask for $focus_asked focus clusters"
    exit 1
  }
  puts "spares: the placement stage derived $grid_count grid clusters and $focus_count focus clusters"
}
puts "spares: [llength $flops] flip-flops, [llength $spares] spares and [dict size $ties] tie cells in [llength $clusters] clusters"

# Find the centre of an instance
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Check the master of every spare
set total [dict create]
set points [dict create]
set extremes [dict create]
foreach spare $spares {
  lassign $spare inst cluster kind
  set master [[$inst getMaster] getName]
  if {![dict exists $spare_masters $kind]} {
    fail "[$inst getName] is of no spare kind ($master)"
    continue
  }
  if {$master ne [dict get $spare_masters $kind]} {
    fail "[$inst getName] is a $master, not a [dict get $spare_masters $kind]"
    continue
  }
  dict incr total $kind
  lassign [centre $inst] x y
  dict lappend points $kind $x $y

  # Keep the extremes of x + y and x - y of each cluster
  # The largest Manhattan distance from a point to a set of points follows
  # from these four figures, so a cluster costs four sums per flip-flop.
  set sum [expr {$x + $y}]
  set difference [expr {$x - $y}]
  if {![dict exists $extremes $cluster]} {
    dict set extremes $cluster [list $sum $sum $difference $difference]
  } else {
    lassign [dict get $extremes $cluster] sum_low sum_high difference_low difference_high
    dict set extremes $cluster [list [expr {min($sum_low, $sum)}] [expr {max($sum_high, $sum)}] \
      [expr {min($difference_low, $difference)}] [expr {max($difference_high, $difference)}]]
  }
}

# Count each master against the whole mix
foreach {kind master} $spare_masters {
  set expected [expr {[dict exists $spare_cluster $kind] ? $cluster_count * [dict get $spare_cluster $kind] : 0}]
  set count [expr {[dict exists $total $kind] ? [dict get $total $kind] : 0}]
  puts "spares: $kind $master $count of $expected"
  if {$count != $expected} { fail "$count spares of $kind ($master), not $expected" }
}

# Check the clusters and their contents
if {[llength $clusters] != $cluster_count} {
  set message "[llength $clusters] clusters, not $cluster_count"
  set missing {}
  for {set number 0} {$number < $cluster_count} {incr number} {
    if {[format %02d $number] ni $clusters} { lappend missing [format %02d $number] }
  }
  if {[llength $missing] > 0} { append message " (missing [join $missing])" }
  fail $message
}
foreach cluster $clusters {
  set cluster_ties [expr {[dict exists $ties $cluster] ? [dict get $ties $cluster] : {}}]
  if {[llength $cluster_ties] != 1} {
    fail "cluster $cluster has [llength $cluster_ties] tie cells, not 1"
  }
  foreach inst $cluster_ties {
    set master [[$inst getMaster] getName]
    if {$master ne $tie_cell} { fail "[$inst getName] is a $master, not a $tie_cell" }
  }
  set differences {}
  foreach {kind count} $spare_cluster {
    set have [expr {[dict exists $found $cluster,$kind] ? [dict get $found $cluster,$kind] : 0}]
    if {$have != $count} { lappend differences "$have $kind of $count" }
  }
  if {[llength $differences] > 0} { fail "cluster $cluster holds [join $differences {, }]" }
}

# Find the nearest of a list of spares
proc nearest {x y points} {
  set best Inf
  foreach {spare_x spare_y} $points {
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best} { set best $distance }
  }
  return $best
}

# Measure the distance from every flip-flop to the nearest spare of each master
# A cluster is within the bound of a flip-flop only when all of its spares
# are.
set bound [expr {$spare_distance * $dbu}]
if {[llength $flops] == 0 || [llength $spares] == 0} {
  fail "[llength $flops] flip-flops and [llength $spares] spares, so no distance can be measured"
} else {
  set farthest [dict create]
  set fewest_count Inf
  set fewest_flop ""
  foreach inst $flops {
    lassign [centre $inst] x y
    dict for {kind kind_points} $points {
      set distance [nearest $x $y $kind_points]
      if {![dict exists $farthest $kind] || $distance > [lindex [dict get $farthest $kind] 0]} {
        dict set farthest $kind [list $distance [$inst getName]]
      }
    }
    set within 0
    set sum [expr {$x + $y}]
    set difference [expr {$x - $y}]
    dict for {cluster limits} $extremes {
      lassign $limits sum_low sum_high difference_low difference_high
      if {max($sum - $sum_low, $sum_high - $sum, $difference - $difference_low, $difference_high - $difference) <= $bound} {
        incr within
      }
    }
    if {$within < $fewest_count} {
      set fewest_count $within
      set fewest_flop [$inst getName]
    }
  }
  foreach {kind master} $spare_masters {
    if {![dict exists $farthest $kind]} {
      fail "no spare $kind ($master) to measure"
      continue
    }
    lassign [dict get $farthest $kind] distance name
    set distance [expr {double($distance) / $dbu}]
    puts [format "spares: %s %s farthest flip-flop %s at %.1f um, bound %.1f um" $kind $master $name $distance $spare_distance]
    if {$distance > $spare_distance} {
      fail [format "%s %s is %.1f um over the bound at %s" $kind $master [expr {$distance - $spare_distance}] $name]
    }
  }
  puts [format "spares: every flip-flop has at least %d clusters within %.1f um, fewest at %s" \
    $fewest_count $spare_distance $fewest_flop]
}

# Check that every spare input takes its own cluster's tie
# Clock pins count as inputs, since only the supply pins are left out.
proc driver_pins {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers $iterm }
  }
  return $drivers
}

proc is_open {iterm} {
  set net [$iterm getNet]
  expr {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)}
}

# Take a spare whose output drives logic as used
# A fix joins a used spare's inputs to the logic, so only the unused spares
# must stay tied and open.
proc is_used {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && ![is_open $iterm]} { return 1 }
  }
  return 0
}

set tie_errors 0
set used [dict create]
foreach spare $spares {
  lassign $spare inst cluster kind
  if {[is_used $inst]} {
    dict lappend used $kind $inst
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      if {![is_open $iterm]} {
        fail "$pin drives [[$iterm getNet] getName]"
        incr tie_errors
      }
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "$pin is on no net"
      incr tie_errors
      continue
    }
    set drivers [driver_pins $net]
    set expected spare_${cluster}_tie/$tie_low_pin
    set sources [lmap driver $drivers { string cat [[$driver getInst] getName] / [[$driver getMTerm] getName] }]
    foreach bterm [$net getBTerms] { lappend sources "port [$bterm getName]" }
    if {$sources ne [list $expected]} {
      if {[llength $sources] == 0} { set sources nothing }
      fail "$pin is on [$net getName], driven by [join $sources {, }], not $expected"
      incr tie_errors
    }
  }
}

# Check that the high output of every tie drives no more than used spares
# A fix may hold a used spare's input high from its own cluster's tie.
dict for {cluster cluster_ties} $ties {
  foreach inst $cluster_ties {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} continue
      if {[[$iterm getMTerm] getName] eq $tie_low_pin || [is_open $iterm]} continue
      foreach load [[$iterm getNet] getITerms] {
        set load_inst [$load getInst]
        if {$load_inst eq $inst} continue
        if {![string match spare_${cluster}_* [$load_inst getName]] || ![is_used $load_inst]} {
          fail "[$inst getName]/[[$iterm getMTerm] getName] drives [[$load_inst getName]]/[[$load getMTerm] getName], which is no used spare of cluster $cluster"
          incr tie_errors
        }
      }
    }
  }
}
foreach {kind master} $spare_masters {
  set count [expr {[dict exists $used $kind] ? [llength [dict get $used $kind]] : 0}]
  set all [expr {[dict exists $total $kind] ? [dict get $total $kind] : 0}]
  puts "spares: $kind $master $count used, [expr {$all - $count}] free"
}
dict for {kind insts} $used {
  foreach inst $insts {
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    puts "spares: used [$inst getName] [[$inst getMaster] getName] drives [[$output getNet] getName]"
  }
}
set unused [expr {[llength $spares] - [llength [concat {*}[dict values $used]]]}]
if {$tie_errors == 0 && [llength $spares] > 0} {
  puts "spares: every input of the $unused unused spares is on its cluster's $tie_low_pin and every output of them is open"
}

# Count the decap fill of a first layout
# Decaps take every free interval that one fits, so fill is left only in
# gaps under the narrowest decap and beside padded cells.
if {$decap_fill} {
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set decap_sites 0
  set fill_sites 0
  set decaps 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match $decap_pattern [$master getName]]} {
      incr decaps
      incr decap_sites [expr {[$master getWidth] / $site_width}]
    } elseif {[string match $fill_pattern [$master getName]]} {
      incr fill_sites [expr {[$master getWidth] / $site_width}]
    }
  }
  if {$decaps == 0} {
    fail "the settings ask for decap fill, and the layout holds no decap"
  } else {
    puts [format "spares: %d decaps over %d sites, %.1f%% of the free sites" $decaps $decap_sites \
      [expr {100.0 * $decap_sites / ($decap_sites + $fill_sites)}]]
  }
}

if {$failures > 0} {
  puts "spares: FAIL, $failures problems"
  exit 1
}
puts "spares: PASS"
