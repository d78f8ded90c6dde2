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
# The port budgets take their reference register as the final timing does,
# with the slow and fast corners loaded. The parasitics come first, since the
# constraints pick the register nearest the mean clock arrival as they are
# read, and before the extraction that was another register.
define_corners $slow_corner $fast_corner
foreach corner [list $slow_corner $fast_corner] {
  foreach lib $liberty($corner) { read_liberty -corner $corner $lib }
}
read_db $build/6_final.odb
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $handoff/${design}_$corner.spef
}
set ::clock_tree_built 1
read_sdc $sdc

# Write the mode's constraints
write_sdc $handoff/${design}_$mode.sdc
puts "handoff: wrote $handoff/${design}_$mode.sdc"

# Keep the worst slacks for the read-back
# Register endpoints and output ports are kept apart. The layout tool prices
# an output budget's reference register at its early latency with the common
# clock path credited, where the timer takes its late latency, so an output
# is compared by the arrival of its worst path.
file mkdir $handoff/readback
set channel [open $handoff/readback/sdc_${mode}_layout.txt w]
foreach corner [list $slow_corner $fast_corner] {
  foreach delay {max min} {
    set register_slack ""
    foreach path [find_timing_paths -scenes $corner -path_delay $delay -sort_by_slack -group_path_count 1000 -endpoint_path_count 1] {
      if {[string first / [get_full_name [get_property $path endpoint]]] >= 0} {
        set register_slack [get_property $path slack]
        break
      }
    }
    if {$register_slack eq ""} {
      puts "handoff: FAIL, no $delay path to a register at $corner"
      exit 1
    }
    set output [lindex [find_timing_paths -scenes $corner -path_delay $delay -to [all_outputs] -sort_by_slack -group_path_count 1] 0]
    set port [get_full_name [get_property $output endpoint]]
    set arrival [get_property [lindex [get_property $output points] end] arrival]
    set line [format "%s %s %s registers %.4f outputs %.4f %s %.4f" $mode $corner $delay $register_slack \
      [get_property $output slack] $port $arrival]
    puts $channel $line
    puts "handoff: $line"
  }
}
close $channel
