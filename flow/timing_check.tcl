# Timing check of a routed stage

source flow/setup.tcl

# Read views at both corners and the stage's layout
set stage $::env(STAGE)
define_corners $slow_corner $fast_corner
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach corner [list $slow_corner $fast_corner] {
  foreach lib $liberty($corner) { read_liberty -corner $corner $lib }
}
read_db $build/$stage.odb
set_thread_count $threads
file mkdir $build/reports

# Time the layout on its extraction
# The parasitics come first, since the port budgets count from the mean
# clock arrival that the constraints measure when they are read.
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $build/${stage}_$corner.spef
}
set ::clock_tree_built 1
read_sdc $sdc_func

set setup [get_property [lindex [find_timing_paths -scenes $slow_corner -path_delay max -sort_by_slack -group_path_count 1] 0] slack]
set hold [get_property [lindex [find_timing_paths -scenes $fast_corner -path_delay min -sort_by_slack -group_path_count 1] 0] slack]
unset_case_analysis [get_ports $test_inputs]
with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set_case_analysis 0 [get_ports $test_inputs]
set electrical [regexp -all -line {VIOLATED} $text]

# Count the misses
set misses [expr {($setup < 0) + ($hold < 0) + $electrical}]
set channel [open $build/reports/${stage}_misses.txt w]
puts $channel [format "setup wns %.4f ns at %s" $setup $corner_kit($slow_corner)]
puts $channel [format "hold wns %.4f ns at %s" $hold $corner_kit($fast_corner)]
puts $channel "electrical violations $electrical"
puts $channel "misses $misses"
close $channel
puts [format "timing: %s setup wns %.3f ns, hold wns %.3f ns, %d electrical violations, %d misses" \
  $stage $setup $hold $electrical $misses]
