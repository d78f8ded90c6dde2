# Layer RC fit to the routed extraction

source flow/setup.tcl

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set spef_file [setting RC_SPEF $build/5_eco_$slow_corner.spef]
set routed_db [setting RC_DB $build/6_final.odb]
if {![info exists rc_fit_file]} { set rc_fit_file [setting RC_FIT_OUT $layer_rc_fitted_file] }
set run_name [setting RC_RUN $build]
foreach path [list $spef_file $routed_db $layer_rc_kit_file] {
  if {![file exists $path]} { error "fit: $path is missing" }
}

# Regressors
# Layers above the highest signal layer, and the cuts to them, carry no
# signal wire and keep the kit-derived values.
set fit_layers [layer_range {*}$signal_layers]
set fit_vias [lrange $cut_layers 0 [expr {[lsearch -exact $routing_layers [lindex $signal_layers end]] - 1}]]
foreach layer [lrange $routing_layers 0 end-1] via $cut_layers { set cut_above($layer) $via }

# Read each net's total capacitance and resistance from the extraction
# The resistance is the sum over the net's resistors, which is the wire and
# via resistance of a tree. Values are kept in picofarad and kilohm, the
# units of set_layer_rc.
puts "fit: reading $spef_file"
set start [clock seconds]
set channel [open $spef_file]
set section ""
array set cap_units {FF 1e-3 PF 1.0 NF 1e3}
array set res_units {OHM 1e-3 KOHM 1.0}
set capacitance_scale 1.0
set resistance_scale 1.0
array set spef_name {}
array set net_cap {}
array set net_res {}
while {[gets $channel line] >= 0} {
  set first [lindex [split $line] 0]
  switch -- $first {
    *C_UNIT {
      set capacitance_scale [expr {[lindex $line 1] * $cap_units([string toupper [lindex $line 2]])}]
    }
    *R_UNIT {
      set resistance_scale [expr {[lindex $line 1] * $res_units([string toupper [lindex $line 2]])}]
    }
    *NAME_MAP { set section map }
    *D_NET {
      set key [lindex [split $line] 1]
      set net [expr {[info exists spef_name($key)] ? $spef_name($key) : [string map {\\ {}} $key]}]
      set net_cap($net) [expr {[lindex [split $line] 2] * $capacitance_scale}]
      set net_res($net) 0.0
      set section net
    }
    *RES { set section res }
    *CAP - *CONN { set section net }
    *END { set section "" }
    *PORTS { set section "" }
    default {
      if {$section eq "map"} {
        if {[regexp {^(\*\d+)\s+(\S+)} $line -> key name]} {
          set spef_name($key) [string map {\\ {}} $name]
        }
      } elseif {$section eq "res"} {
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] == 4} {
          set net_res($net) [expr {$net_res($net) + [lindex $words 3] * $resistance_scale}]
        }
      }
    }
  }
}
close $channel
array unset spef_name
puts "fit: [array size net_cap] nets extracted, read in [expr {[clock seconds] - $start}] s"

# Measure each routed net by layer and count its vias by cut
# Lengths are in database units along the centre line of each path.
proc routed_lengths {wire} {
  global cut_above
  set lengths [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                      $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set layer [[$decoder getLayer] getName]
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous] && [lindex $previous 0] eq $layer} {
        set step [expr {abs([lindex $point 0] - [lindex $previous 1]) + abs([lindex $point 1] - [lindex $previous 2])}]
        dict incr lengths $layer $step
      }
      set previous [concat [list $layer] $point]
    } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$opcode == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set bottom [[$via getBottomLayer] getName]
      if {[info exists cut_above($bottom)]} { dict incr lengths $cut_above($bottom) }
      set point [lrange [$decoder getPoint] 0 1]
      set previous [concat [list [[$decoder getLayer] getName]] $point]
    }
  }
  $decoder -delete
  return $lengths
}

puts "fit: reading $routed_db"
read_db $routed_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Accumulate the normal equations of both fits
# Capacitance per um of each layer, and resistance per um of each layer with
# resistance per cut of each via, are fitted by least squares over the nets
# with no constant term, which is how the pre-route estimate applies them.
set cap_terms $fit_layers
set res_terms [concat $fit_layers $fit_vias]
proc zero_system {size} {
  set matrix {}
  for {set i 0} {$i < $size} {incr i} { lappend matrix [lrepeat $size 0.0] }
  list $matrix [lrepeat $size 0.0]
}
proc accumulate {system row value} {
  lassign $system matrix vector
  set size [llength $row]
  for {set i 0} {$i < $size} {incr i} {
    set row_i [lindex $row $i]
    if {$row_i == 0} continue
    for {set j 0} {$j < $size} {incr j} {
      lset matrix $i $j [expr {[lindex $matrix $i $j] + $row_i * [lindex $row $j]}]
    }
    lset vector $i [expr {[lindex $vector $i] + $row_i * $value}]
  }
  list $matrix $vector
}

set start [clock seconds]
set cap_system [zero_system [llength $cap_terms]]
set res_system [zero_system [llength $res_terms]]
set used 0
set unmatched 0
array set layer_total {}
set rows {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set name [string map {\\ {}} [$net getName]]
  if {![info exists net_cap($name)]} {
    incr unmatched
    continue
  }
  set lengths [routed_lengths $wire]
  set cap_row [lmap term $fit_layers { expr {[dict exists $lengths $term] ? [dict get $lengths $term] / double($dbu) : 0.0} }]
  if {[tcl::mathop::+ {*}$cap_row] <= 0} continue
  set res_row [concat $cap_row [lmap term $fit_vias { expr {[dict exists $lengths $term] ? double([dict get $lengths $term]) : 0.0} }]]
  set cap_system [accumulate $cap_system $cap_row $net_cap($name)]
  set res_system [accumulate $res_system $res_row $net_res($name)]
  lappend rows [list $cap_row $res_row $net_cap($name) $net_res($name)]
  foreach term $res_terms value $res_row {
    set layer_total($term) [expr {([info exists layer_total($term)] ? $layer_total($term) : 0.0) + $value}]
  }
  incr used
}
puts "fit: $used routed nets measured in [expr {[clock seconds] - $start}] s, $unmatched not in the extraction"
if {$used < 100} { error "fit: only $used routed nets to fit" }

# Solve by Gaussian elimination with partial pivoting
proc solve {system} {
  lassign $system matrix vector
  set size [llength $vector]
  for {set column 0} {$column < $size} {incr column} {
    set pivot $column
    for {set row [expr {$column + 1}]} {$row < $size} {incr row} {
      if {abs([lindex $matrix $row $column]) > abs([lindex $matrix $pivot $column])} { set pivot $row }
    }
    if {abs([lindex $matrix $pivot $column]) < 1e-12} { error "fit: term $column has no data" }
    if {$pivot != $column} {
      set swap [lindex $matrix $pivot]
      lset matrix $pivot [lindex $matrix $column]
      lset matrix $column $swap
      set swap [lindex $vector $pivot]
      lset vector $pivot [lindex $vector $column]
      lset vector $column $swap
    }
    for {set row [expr {$column + 1}]} {$row < $size} {incr row} {
      set factor [expr {[lindex $matrix $row $column] / [lindex $matrix $column $column]}]
      if {$factor == 0} continue
      for {set k $column} {$k < $size} {incr k} {
        lset matrix $row $k [expr {[lindex $matrix $row $k] - $factor * [lindex $matrix $column $k]}]
      }
      lset vector $row [expr {[lindex $vector $row] - $factor * [lindex $vector $column]}]
    }
  }
  set result [lrepeat $size 0.0]
  for {set row [expr {$size - 1}]} {$row >= 0} {incr row -1} {
    set sum [lindex $vector $row]
    for {set k [expr {$row + 1}]} {$k < $size} {incr k} {
      set sum [expr {$sum - [lindex $matrix $row $k] * [lindex $result $k]}]
    }
    lset result $row [expr {$sum / [lindex $matrix $row $row]}]
  }
  return $result
}

set cap_fit [solve $cap_system]
set res_fit [solve $res_system]
foreach term $cap_terms value $cap_fit { set fitted_cap($term) $value }
foreach term $res_terms value $res_fit { set fitted_res($term) $value }

# Judge the fits over the nets
set cap_actual 0.0
set cap_predicted 0.0
set res_actual 0.0
set res_predicted 0.0
set cap_errors {}
foreach row $rows {
  lassign $row cap_row res_row cap res
  set cap_model [tcl::mathop::+ {*}[lmap value $cap_row coefficient $cap_fit { expr {$value * $coefficient} }]]
  set res_model [tcl::mathop::+ {*}[lmap value $res_row coefficient $res_fit { expr {$value * $coefficient} }]]
  set cap_actual [expr {$cap_actual + $cap}]
  set cap_predicted [expr {$cap_predicted + $cap_model}]
  set res_actual [expr {$res_actual + $res}]
  set res_predicted [expr {$res_predicted + $res_model}]
  if {$cap > 0} { lappend cap_errors [expr {abs($cap_model - $cap) / $cap}] }
}
set cap_errors [lsort -real $cap_errors]
set median [lindex $cap_errors [expr {[llength $cap_errors] / 2}]]
set p90 [lindex $cap_errors [expr {int(0.9 * [llength $cap_errors])}]]
puts [format "fit: total capacitance %.1f pF modelled as %.1f pF, total resistance %.1f kohm as %.1f kohm" \
  $cap_actual $cap_predicted $res_actual $res_predicted]
puts [format "fit: capacitance error of a net %.1f%% at the median, %.1f%% at the 90th percentile" \
  [expr {100 * $median}] [expr {100 * $p90}]]

# Read the kit-derived starting values
proc read_layer_rc {path} {
  set values [dict create]
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer res cap]} {
      dict set values $layer [list $res $cap]
    } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via res]} {
      dict set values $via [list $res {}]
    }
  }
  close $channel
  return $values
}
set kit_values [read_layer_rc $layer_rc_kit_file]

# Compare with the kit and write the table
puts [format "fit: %-5s %10s %12s %12s %7s %12s %12s %7s" layer length_mm kit_r fit_r ratio kit_c fit_c ratio]
set lines [list "# Layer RC fitted to $run_name, $used nets of [file tail $spef_file]"]
foreach layer [lrange $routing_layers 1 end] {
  lassign [dict get $kit_values $layer] kit_res kit_cap
  if {[info exists fitted_cap($layer)]} {
    set res $fitted_res($layer)
    set cap $fitted_cap($layer)
    puts [format "fit: %-5s %10.1f %12.4e %12.4e %7.3f %12.4e %12.4e %7.3f" $layer \
      [expr {$layer_total($layer) / 1000}] $kit_res $res [expr {$res / $kit_res}] $kit_cap $cap [expr {$cap / $kit_cap}]]
  } else {
    set res $kit_res
    set cap $kit_cap
  }
  lappend lines [format "set_layer_rc -layer %s -resistance %.4e -capacitance %.4e" $layer $res $cap]
}
foreach via $cut_layers {
  set kit_res [lindex [dict get $kit_values $via] 0]
  if {[info exists fitted_res($via)]} {
    set res $fitted_res($via)
    puts [format "fit: %-5s %10d %12.4e %12.4e %7.3f" $via [expr {round($layer_total($via))}] $kit_res $res [expr {$res / $kit_res}]]
  } else {
    set res $kit_res
  }
  lappend lines [format "set_layer_rc -via %s -resistance %.4e" $via $res]
}
file mkdir [file dirname $rc_fit_file]
set channel [open $rc_fit_file w]
puts $channel [join $lines \n]
close $channel
puts "fit: wrote $rc_fit_file"
