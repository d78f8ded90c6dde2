# Timing model at one corner

source flow/setup.tcl

set handoff $build/handoff
set corner $::env(CORNER)
set inputs [list $build/6_final.odb $handoff/model_sdc/[file tail $sdc_func] $handoff/${design}_$corner.spef]
foreach path $inputs {
  if {![file exists $path]} {
    puts "handoff: FAIL, $path is missing"
    exit 1
  }
}

# Read the layout at this corner alone
# With several corners loaded the fast model got the slow clock-to-output,
# so every corner gets a session of its own.
foreach lib $liberty($corner) { read_liberty $lib }
read_db $build/6_final.odb
set ::clock_tree_built 1

# Read the functional mode without port drivers
# A driving cell on the clock port would be counted into every arc of the
# model, and the top adds its own driver again.
read_sdc $handoff/model_sdc/[file tail $sdc_func]
read_spef $handoff/${design}_$corner.spef

# Write the model
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/${design}_$corner.lib
puts "handoff: wrote $handoff/${design}_$corner.lib"
