# Technology set-up

source [file join [file dirname [info script]] setup.tcl]

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    file mkdir [file dirname $path]
    set channel [open $path.part w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.part $path
}

proc matching {names patterns} {
    lsort -unique [concat {*}[lmap pattern $patterns { lsearch -all -inline -glob $names $pattern }]]
}

proc lookup_table {rules layer kind} {
    set at [string first "\nMetal $layer $kind\nDIST" $rules]
    if {$at < 0} { error "no table 'Metal $layer $kind' in the extraction rules" }
    set start [expr {[string first \n $rules [expr {$at + 1}]] + 1}]
    set start [expr {[string first \n $rules $start] + 1}]
    set end [string first "END DIST" $rules $start]
    set rows {}
    foreach line [split [string range $rules $start [expr {$end - 1}]] \n] {
        if {[llength $line] == 4} { lappend rows $line }
    }
    return $rows
}

# Capacitance per um of a wire with a neighbour on each side at this spacing
# The rules give coupling and fringe for one side, by distance.
proc wire_capacitance {rows spacing} {
    set below [lindex $rows 0]
    foreach row $rows {
        if {[lindex $row 0] >= $spacing} break
        set below $row
    }
    lassign $below near_distance near_coupling near_fringe
    lassign $row far_distance far_coupling far_fringe
    set share [expr {$far_distance > $near_distance ? ($spacing - $near_distance) / ($far_distance - $near_distance) : 0.0}]
    set share [expr {min(1.0, max(0.0, $share))}]
    set coupling [expr {$near_coupling + $share * ($far_coupling - $near_coupling)}]
    set fringe [expr {$near_fringe + $share * ($far_fringe - $near_fringe)}]
    expr {2.0 * ($coupling + $fringe)}
}

file mkdir $tech_dir/lib $tech_dir/lef
puts "tech: writing into $tech_dir"

# List the cells to bar
set slow_lines [split [read_text $kit_dir/lib/$cell_liberty_name($slow_corner)] \n]
set cells {}
foreach line $slow_lines {
    if {[regexp {^    cell \("([^"]+)"\)} $line -> name]} { lappend cells $name }
}
set dont_use [matching $cells $dont_use_patterns]
write_text $dont_use_file [join $dont_use \n]\n
puts "tech: [llength $dont_use] of [llength $cells] cells barred"

# List the clock-tree cells
# Drive-1 clock buffers and inverters are left out, which bars them from clock nets.
set clock_cells [lsearch -all -inline -not -glob [matching $cells $clock_cell_patterns] *_1]
write_text $clock_cells_file [join $clock_cells \n]\n
puts "tech: clock tree cells [join $clock_cells { }]"

# Copy the cell views
# Barred cells get dont_use, and every transition limit above the block's is
# lowered to it.
foreach cell $dont_use { set barred($cell) 1 }
foreach corner $corners {
    set name $cell_liberty_name($corner)
    if {$corner eq $slow_corner} {
        set source_lines $slow_lines
    } else {
        set source_lines [split [read_text $kit_dir/lib/$name] \n]
    }
    set lines [list "/* Run-time copy: do-not-use cells marked, max transition $max_transition ns */"]
    set tightened 0
    foreach line $source_lines {
        if {[regexp {^(\s*(?:default_)?max_transition\s*:\s*)([0-9.eE+-]+)(.*)$} $line -> head limit tail]
            && $limit > $max_transition} {
            set line $head$max_transition$tail
            incr tightened
        }
        lappend lines $line
        if {[regexp {^    cell \("([^"]+)"\)} $line -> cell] && [info exists barred($cell)]} {
            lappend lines "        dont_use : true;"
        }
    }
    write_text $tech_dir/lib/$name [join $lines \n]
    puts "tech: $name, $tightened transition limits tightened"
}
unset slow_lines source_lines lines

# Copy the SRAM timing views
# Address and mask pins carry a 0.04 ns transition limit that no cell meets, so
# the copy drops every pin limit and the pins fall back to the library default.
# Sign-off holds them to the constraints' limit by name.
set macro_pins {}
foreach master $sram_masters {
    set name [file tail [macro_view $master lib]]
    set lines {}
    set group ""
    set dropped {}
    foreach line [split [read_text [macro_view $master lib]] \n] {
        if {[regexp {^\s*(?:bus|pin)\s*\(\s*([^)\[\s]+)} $line -> group_name]} {
            set group $group_name
        }
        if {[regexp {^\s*max_transition\s*:} $line] && $group ne ""} {
            lappend dropped $group
            continue
        }
        lappend lines $line
    }
    set dropped [lsort -unique $dropped]
    write_text $tech_dir/lib/$name [join $lines \n]
    foreach instance [lsort [array names sram_instances]] {
        if {$sram_instances($instance) ne $master} continue
        foreach pin $dropped { lappend macro_pins $instance/$pin }
    }
    puts "tech: $name, pin limits dropped on [join $dropped {, }]"
}
write_text $macro_pins_file [join $macro_pins \n]\n

# Copy the SRAM abstracts
# The abstracts carry no antenna data, so nets into them can break the antenna
# rule while the router's check passes. A gate area on every input lets the
# flow repair them.
foreach master $sram_masters {
    set text [read_text [macro_view $master lef]]
    set count [regsub -all {(\n(\s*)DIRECTION INPUT ;[^\n]*)} $text "\\1\n\\2ANTENNAGATEAREA $macro_antenna_gate_area ;" text]
    write_text $tech_dir/lef/$master.lef $text
    puts "tech: $master.lef, gate area on $count inputs"
}

# Read pitch, width and via resistance from the kit's technology abstract
# The flow's own abstract has the same pitches and widths but no cut
# resistances.
set layer ""
foreach line [split [read_text $kit_tech_lef] \n] {
    if {[regexp {^LAYER (\S+)} $line -> layer]} continue
    if {[regexp {^END } $line]} { set layer "" }
    if {$layer eq ""} continue
    if {[regexp {^\s*PITCH ([0-9.]+) ;} $line -> value]} { set pitch($layer) $value }
    if {[regexp {^\s*WIDTH ([0-9.]+) ;} $line -> value]} { set width($layer) $value }
    if {[regexp {^\s*RESISTANCE ([0-9.]+) ;} $line -> value]} { set cut_resistance($layer) $value }
}

# Write the pre-route layer values
# The rules number the routing layers from 1, in the kit's order. Each layer stands
# for routing that uses half of its tracks: a minimum-width wire with a
# neighbour 1.5 pitches away on each side, over a layer below that is half
# covered (the mean of the rules' values over the substrate and over a full
# plane of that layer). Resistance is the rules' own value. Units are kilohm
# and picofarad per um.
set rules_file $extraction_rules($slow_corner)
set rules [read_text $rules_file]
set lines [list "# Pre-route layer values from [file tail $rules_file]"]
set metal_layers [lrange $routing_layers 1 end]
foreach layer $metal_layers {
    set index [expr {[lsearch -exact $routing_layers $layer] + 1}]
    set resistance [lindex [lookup_table $rules $index "RESOVER 0"] 0 3]
    set spacing [expr {1.5 * $pitch($layer) - $width($layer)}]
    set over_substrate [wire_capacitance [lookup_table $rules $index "OVER 0"] $spacing]
    set over_below [wire_capacitance [lookup_table $rules $index "OVER [expr {$index - 1}]"] $spacing]
    set capacitance [expr {($over_substrate + $over_below) / 2.0}]
    lappend lines [format "set_layer_rc -layer %s -resistance %.4e -capacitance %.4e" $layer $resistance $capacitance]
}
foreach via $cut_layers {
    lappend lines [format "set_layer_rc -via %s -resistance %.4e" $via [expr {$cut_resistance($via) / 1000.0}]]
}
write_text $layer_rc_kit_file [join $lines \n]\n
puts "tech: [file tail $layer_rc_kit_file] from [file tail $rules_file]"

# Write the cut resistances for the routed extraction
set lines [list "# Cut resistances in ohms from [file tail $kit_tech_lef]"]
foreach via $cut_layers {
    lappend lines "set cut_resistance($via) $cut_resistance($via)"
}
write_text $cut_resistance_file [join $lines \n]\n

# Choose the pre-route layer values
# A fit to this block's routed extraction replaces the kit-derived values,
# which stay behind as the starting point of the next fit.
if {[file exists $layer_rc_fitted_file]} {
    set fitted [read_text $layer_rc_fitted_file]
    foreach name [concat $metal_layers $cut_layers] {
        if {![regexp -line "^set_layer_rc -(layer|via) $name -resistance \\S+" $fitted]} {
            error "tech: $layer_rc_fitted_file sets no value for $name"
        }
    }
    write_text $layer_rc_file $fitted
    puts "tech: [file tail $layer_rc_file] from $layer_rc_fitted_file"
} else {
    write_text $layer_rc_file [read_text $layer_rc_kit_file]
    puts "tech: [file tail $layer_rc_file] from [file tail $rules_file], no fit yet"
}
puts "tech: done"
