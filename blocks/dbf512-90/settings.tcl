# DBF512-90 block settings
# The speed grade is dbf512 closed with a beam clock of 11.11 ns. It takes
# the settings of dbf512 and sets here what differs (specification, part
# Speed grade dbf512-90).

source blocks/dbf512/settings.tcl

# Files of dbf512 that the grade uses as they are
set scan_harness blocks/dbf512/scan_harness.sv
set floorplan_check blocks/dbf512/check_floorplan.tcl
set xprop_bench blocks/dbf512/xprop_tb.sv

# Layer RC
# The grade keeps the outline and macros of dbf512, whose routed layout the
# layer values were fitted to.
set layer_rc_fitted_file blocks/dbf512/layer_rc_fitted.tcl

# Constraints
# The functional mode has the grade's beam clock and scan port budget.
set sdc_func constraints/dbf512-90_func.sdc

# Setup margins by stage
# Derived from the grade's own runs (specification, part Speed grade
# dbf512-90, section Stage margins of dbf512-90). At dbf512's 1.85 ns the
# 95th percentile of synthesis's loss was 1.901 ns on the first full layout.
set synth_setup_margin 2.0
set place_setup_margin 0.65
set cts_setup_margin 0.40

# Clock tree limits
# The tree builder's skew bound is the skew limit of the beam clock, 3% of
# 11.11 ns.
set cts_max_skew 0.333

# Groups of the timing table
# The groups of the specification's table of where the time must come from:
# name, role (loop for a stage of the tracking loop) and register patterns.
set slack_groups {
  "Residual products" loop {u_residual.product_*}
  "Input handshake" other {u_input.in_ready u_input.held_count}
  "Rotator stages" loop {u_rotator.a_x u_rotator.a_y}
  "Rotator second stages" loop {u_rotator.b_x u_rotator.b_y}
  "Detector products" other {u_detector.product_*}
  "Rotator taps" loop {u_rotator.rs_a*}
  "Detector CORDIC stages" other {u_detector.u_cordic.*}
  "Residual product sum" loop {u_residual.vector_y}
  "Residual CORDIC stages" loop {u_residual.u_cordic.*}
  "Phase accumulator" loop {u_rotator.phase}
  "Correction and increment" loop {u_residual.corr* u_rotator.increment u_rotator.retire_increment u_rotator.retire_phase}
  "State compare" other {u_state.difference}
  "Estimator accumulator" other {u_doppler.accumulator_*}
  "Corrected-beam outputs" other {cb_segment cb_data}
  "Detection outputs" other {det_data}
}

# Pins of dbf512 release 1.0
# The grade's pins take the places, layers and sizes of dbf512 release 1.0's
# pins from this table of its abstract, which the pin check compares the
# grade's abstract with. make pin-reference writes the table again from
# dbf512's hand-off abstract. The negative case moves scan_out[6] by one met2
# track (0.46 um).
set pin_reference blocks/dbf512-90/dbf512-1.0_pins.txt
set pin_reference_abstract build/dbf512/handoff/dbf512.lef
set bad_pin {scan_out[6] 0.46 0}

# Scan chain ends
# Each chain begins and ends at the flops of its slice nearest its ports, and
# the scan check holds each end within 100 um of the least distance that its
# slice allows.
set scan_ends_at_ports 1
set scan_end_bound 100
