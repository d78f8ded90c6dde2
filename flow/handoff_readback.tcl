# Hand-off netlist, parasitics and constraints read by the timer

source flow/setup.tcl

set handoff $build/handoff
if {[info exists ::env(READBACK_DIR)]} { set handoff $::env(READBACK_DIR) }
set mode $::env(MODE)

# Tolerance
# The timer and the layout tool price clock reconvergence on a budget taken
# against a reference register a little differently (23 ps at ff on a scan
# output), so the worst slacks may differ by 50 ps.
set tolerance 0.050

proc fail {message} {
  puts "handoff: FAIL, $message"
  exit 1
}

set inputs [list $handoff/$design.v $handoff/${design}_$mode.sdc $handoff/readback/sdc_${mode}_layout.txt]
foreach corner $corners { lappend inputs $handoff/${design}_$corner.spef }
foreach path $inputs {
  if {![file exists $path]} { fail "$path is missing" }
}

# Read the netlist at every corner
define_corners {*}$corners
foreach corner $corners {
  foreach lib $liberty($corner) { read_liberty -corner $corner $lib }
}
read_verilog $handoff/$design.v
if {![link_design $design]} { fail "the netlist can't be linked" }

# Read the parasitics of each corner
foreach corner $corners {
  puts "handoff: reading $handoff/${design}_$corner.spef"
  if {[catch {read_spef -corner $corner $handoff/${design}_$corner.spef} message]} {
    fail "$handoff/${design}_$corner.spef can't be read: $message"
  }
}
# Allow only drivers that have no load to go without parasitics
# Unused SRAM outputs, carry-outs and tie outputs drive no wire, so the
# extraction leaves them out.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  fail "no annotation count"
}
set loaded 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    puts "handoff: $name drives a load without parasitics"
    incr loaded
  }
}
puts "handoff: $unannotated drivers without parasitics, $loaded of them with a load, $partial in part"
if {$loaded + $partial > 0} { fail "$loaded loaded drivers without and $partial with partial parasitics" }

# Read the mode's constraints
if {[catch {read_sdc $handoff/${design}_$mode.sdc} message]} { fail "$handoff/${design}_$mode.sdc can't be read: $message" }
set defined_clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
if {$defined_clocks ne [lsort $clocks]} { fail "the constraints define the clocks $defined_clocks, not [lsort $clocks]" }

# Compare the worst slacks with the layout tool's from the source constraints
# Register endpoints compare by slack. An output compares by the arrival of
# its worst path, because the two tools price the reference register of its
# budget differently (early latency with the common path credited in the
# layout tool, late latency without credit here), and its slacks are listed.
proc worst_register_path {corner delay} {
  foreach path [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack -group_path_count 1000 -endpoint_path_count 1] {
    if {[string first / [get_full_name [get_property $path endpoint]]] >= 0} { return $path }
  }
  fail "no $delay path to a register at $corner"
}

proc compare {line quantity timer layout} {
  global tolerance failures results
  set difference [expr {$timer - $layout}]
  set status [expr {abs($difference) > $tolerance ? "over tolerance" : "ok"}]
  if {$status ne "ok"} { incr failures }
  set text [format "%s %s timer %.4f layout %.4f difference %.4f %s" $line $quantity $timer $layout $difference $status]
  puts $results $text
  puts "handoff: $text"
}

set failures 0
set channel [open $handoff/readback/sdc_${mode}_layout.txt]
set results [open $handoff/readback/sdc_${mode}.txt w]
foreach line [split [string trim [read $channel]] \n] {
  if {[llength $line] != 9 || [lindex $line 3] ne "registers" || [lindex $line 5] ne "outputs"} {
    fail "unreadable line in $handoff/readback/sdc_${mode}_layout.txt: $line"
  }
  lassign $line - corner delay - register_slack - output_slack port arrival
  set path [worst_register_path $corner $delay]
  compare "$mode $corner $delay registers" slack [get_property $path slack] $register_slack
  set output [lindex [find_timing_paths -corner $corner -path_delay $delay -to [get_ports $port]] 0]
  if {$output eq ""} { fail "no $delay path to $port at $corner" }
  compare "$mode $corner $delay output $port" arrival [get_property [lindex [get_property $output points] end] arrival] $arrival
  set text [format "%s %s %s outputs worst %s slack timer %.4f layout %.4f (priced apart)" $mode $corner $delay $port \
    [get_property $output slack] $output_slack]
  puts $results $text
  puts "handoff: $text"
}
close $channel
close $results
if {$failures} { fail "$failures figures of the $mode constraints differ by more than $tolerance ns" }
puts "handoff: PASS $mode constraints and parasitics read back"
