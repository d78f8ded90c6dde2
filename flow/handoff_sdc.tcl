# Hand-off constraints of one mode

source flow/setup.tcl

set handoff $build/handoff
set mode $::env(MODE)
set sdc [expr {$mode eq "shift" ? $sdc_shift : $sdc_func}]
set inputs [list $build/6_final.odb $sdc]
foreach corner [list $slow_corner $fast_corner] { lappend inputs $handoff/${design}_$corner.spef }
foreach path $inputs {
  if {![file exists $path]} {
    puts "handoff: FAIL, $path is missing"
    exit 1
  }
}

# Read the layout at both corners with the mode over the built tree
# The port budgets take their reference register as the flow does, with the
# slow and fast corners loaded.
define_corners $slow_corner $fast_corner
foreach corner [list $slow_corner $fast_corner] {
  foreach lib $liberty($corner) { read_liberty -corner $corner $lib }
}
read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc $sdc
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $handoff/${design}_$corner.spef
}

# Write the mode's constraints
write_sdc $handoff/${design}_$mode.sdc
puts "handoff: wrote $handoff/${design}_$mode.sdc"

# Keep the worst slacks for the read-back
file mkdir $handoff/readback
set channel [open $handoff/readback/sdc_${mode}_layout.txt w]
foreach corner [list $slow_corner $fast_corner] {
  foreach delay {max min} {
    set worst [find_timing_paths -scenes $corner -path_delay $delay -sort_by_slack -group_path_count 1]
    set line [format "%s %s %s %.4f" $mode $corner $delay [get_property [lindex $worst 0] slack]]
    puts $channel $line
    puts "handoff: $line"
  }
}
close $channel
