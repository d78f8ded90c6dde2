# Final database, netlist, GDS and timing

source flow/setup.tcl

# Read views at both corners and the layout after the ECO
define_corners $slow_corner $fast_corner
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach corner [list $slow_corner $fast_corner] {
  foreach lib $liberty($corner) { read_liberty -corner $corner $lib }
}
read_db $build/5_eco.odb
set_thread_count $threads
file mkdir $build/reports

# Write the database, DEF and netlist
# The netlist holds the scan chains and leaves out the taps, fill and decap
# cells, which have no logic.
write_db $build/6_final.odb
write_def $build/6_final.def
set physical_cells [list $tap_cell]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match $fill_pattern [$master getName]] || [string match $decap_pattern [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $build/6_final.v

# Merge the cell and SRAM layouts into the GDS
# KLayout reads the DEF with every LEF given by its full path, so the vias
# and pins do not depend on the folder it runs in.
set status [catch {
  exec klayout -zz -r flow/merge_gds.py \
    -rd layout_def=$build/6_final.def \
    -rd lef_files=[join [concat [list $tech_lef] $cell_lefs $macro_lefs] ,] \
    -rd gds_files=[join [concat [list $cell_gds] $macro_gds] ,] \
    -rd gds_out=$build/6_final.gds \
    -rd gds_metals=[join [lmap {name numbers} $gds_metals { join [concat $name $numbers] : }] ,] \
    -rd gds_cuts=[join [lmap {name number} $gds_cuts { string cat $name : $number }] ,] \
    -rd gds_datatypes=[join [lmap {name number} $gds_datatypes { string cat $name : $number }] ,] \
    -rd gds_die_area=[join $gds_die_area :] >@ stdout 2>@ stderr
} message]
if {$status} {
  error "final: the GDS merge failed: $message"
}
puts "final: wrote $build/6_final.gds"

# Time the final layout on its extraction
# The parasitics come first, since the port budgets count from the mean
# clock arrival that the constraints measure when they are read.
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $build/5_eco_$corner.spef
}
set ::clock_tree_built 1
read_sdc $sdc_func
set timing_report $build/reports/6_final_timing.rpt
set summary [open $timing_report w]
foreach {corner delay check} [list $slow_corner max setup $fast_corner min hold] {
  foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    set worst [find_timing_paths -path_group $clock -scenes $corner -path_delay $delay -sort_by_slack -group_path_count 1]
    set tns 0.0
    foreach path [find_timing_paths -path_group $clock -scenes $corner -path_delay $delay \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    set line [format "%s func %s %s wns %.3f ns tns %.3f ns extracted" $corner_kit($corner) $clock $check \
      [get_property $worst slack] $tns]
    puts $summary $line
    puts "final: $line"
  }
}
close $summary
foreach {corner delay} [list $slow_corner max $fast_corner min] {
  report_checks -scenes $corner -path_delay $delay -group_path_count 10 -format end >> $timing_report
  report_checks -scenes $corner -path_delay $delay -format full_clock_expanded -fields {fanout cap slew} >> $timing_report
}
unset_case_analysis [get_ports $test_inputs]
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
set_case_analysis 0 [get_ports $test_inputs]

# List the slack of every endpoint
foreach {corner delay name} [list $slow_corner max setup $fast_corner min hold] {
  set channel [open $build/reports/6_final_${name}_endpoints.txt w]
  foreach path [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
    set clock [get_property $path endpoint_clock]
    puts $channel [format "%s %s %.4f" [get_full_name [get_property $path endpoint]] \
      [expr {$clock eq "" ? "-" : [get_name $clock]}] [get_property $path slack]]
  }
  close $channel
}
