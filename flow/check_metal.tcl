# Timing through the used spares of a metal ECO

source flow/setup.tcl

set failures 0
proc fail {message} {
  global failures
  puts "metal: FAIL $message"
  incr failures
}

# Read the final layout, its extraction and the ECO's report
set eco_report $build/reports/metal_eco.txt
foreach file [list $build/6_final.odb $build/5_eco_$slow_corner.spef $build/5_eco_$fast_corner.spef $eco_report] {
  if {![file exists $file]} {
    puts "metal: FAIL, $file is missing"
    exit 1
  }
}
define_corners $slow_corner $fast_corner
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach corner [list $slow_corner $fast_corner] {
  foreach lib $liberty($corner) { read_liberty -corner $corner $lib }
}
read_db $build/6_final.odb
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $build/5_eco_$corner.spef
}
set ::clock_tree_built 1
read_sdc $sdc_func
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Read the used spares
set used {}
set channel [open $eco_report]
foreach line [split [read $channel] \n] {
  if {[regexp {^used (\S+) (\S+) as (\S+) cluster (\S+) net (\S+) drives \S+ distance (\S+) um} $line -> name master kind cluster net distance]} {
    lappend used [list $name $master $kind $cluster $net $distance]
  }
}
close $channel
if {[llength $used] == 0} {
  puts "metal: FAIL, $eco_report lists no used spare"
  exit 1
}

# Measure a net's routed length
proc wire_length {net} {
  if {$net eq "NULL"} { return 0.0 }
  set wire [$net getWire]
  expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $::dbu}
}

# Time the worst path through each used spare's output
set channel [open $build/reports/metal_timing.txt w]
set header [format "%-20s %-6s %-8s %9s %9s %9s %9s %9s" spare kind cluster "setup ns" "hold ns" "out um" "in um" "from um"]
puts $channel $header
puts "metal: $header"
foreach entry $used {
  lassign $entry name master kind cluster net_name distance
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "used spare $name is not in the layout"
    continue
  }
  set output_pin ""
  set input_length 0.0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    if {[$iterm isOutputSignal]} {
      set output_pin "$name/[[$iterm getMTerm] getName]"
      set output_length [wire_length [$iterm getNet]]
    } elseif {![string match spare_*_tie_low [[$iterm getNet] getName]]} {
      set input_length [expr {max($input_length, [wire_length [$iterm getNet]])}]
    }
  }
  if {$output_pin eq ""} {
    fail "used spare $name drives no net"
    continue
  }
  set slacks {}
  foreach {corner delay} [list $slow_corner max $fast_corner min] {
    set paths [find_timing_paths -through [get_pins $output_pin] -scenes $corner -path_delay $delay -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
      fail "no timed path runs through $output_pin at $corner_kit($corner)"
      lappend slacks NaN
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    lappend slacks $slack
    if {$slack < 0} { fail [format "%s misses %s by %.3f ns at %s" $output_pin [expr {$delay eq "max" ? "setup" : "hold"}] $slack $corner_kit($corner)] }
  }
  set line [format "%-20s %-6s %-8s %9.3f %9.3f %9.1f %9.1f %9.1f" $name $kind $cluster {*}$slacks $output_length $input_length $distance]
  puts $channel $line
  puts "metal: $line"
}
close $channel

if {$failures > 0} {
  puts "metal: FAIL, $failures problems"
  exit 1
}
puts "metal: PASS, every path through the [llength $used] used spares meets setup at $corner_kit($slow_corner) and hold at $corner_kit($fast_corner)"
