# Path reports of the placed layout to named endpoints
#
# Times the placed stage as the placement stage does (ideal clocks, wires
# estimated from placement with the layer RC in use) and writes the worst
# path to each endpoint pin or output port that PATHS_TO lists, in full, with the clock
# paths. PATHS_DEF reads a placed DEF in place of the stage's database, such
# as one kept from an earlier run, and PATHS_OUT names the report.

source flow/setup.tcl

if {![info exists ::env(PATHS_TO)] || [string trim $::env(PATHS_TO)] eq ""} {
  puts "paths: FAIL, PATHS_TO names no endpoint"
  exit 1
}
set out [expr {[info exists ::env(PATHS_OUT)] ? $::env(PATHS_OUT) : "$build/reports/3_place_paths.txt"}]

# Read views and the placed layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $liberty($slow_corner) { read_liberty $lib }
if {[info exists ::env(PATHS_DEF)]} {
  read_def $::env(PATHS_DEF)
} else {
  read_db $build/3_place.odb
}
read_sdc $sdc_func
set_thread_count $threads

# Estimate the wires as the placement stage does
source $layer_rc_file
set_wire_rc -signal -layer $estimate_signal_layer
set_wire_rc -clock -layer $estimate_clock_layer
estimate_parasitics -placement

# Report the worst path to each endpoint
set channel [open $out w]
puts $channel "# Worst setup path at $corner_kit($slow_corner) to each endpoint, placed, ideal clocks"
close $channel
foreach pattern $::env(PATHS_TO) {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} { set pins [get_ports -quiet $pattern] }
  if {[llength $pins] == 0} {
    puts "paths: FAIL, no pin matches $pattern"
    exit 1
  }
  foreach pin $pins {
    with_output_to_variable text {
      report_checks -to $pin -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 3
    }
    set channel [open $out a]
    puts $channel $text
    close $channel
  }
}
puts "paths: [llength $::env(PATHS_TO)] endpoints reported in $out"
