# Pin placement of dbf512

# Find the band between the macro rows
set band_bottom 0.0
foreach inst $south_row {
  set band_bottom [expr {max($band_bottom, double([[$inst getBBox] yMax]) / $dbu)}]
}
set band_top $core_ury
foreach inst $north_row {
  set band_top [expr {min($band_top, double([[$inst getBBox] yMin]) / $dbu)}]
}
set band_middle [expr {($band_bottom + $band_top) / 2}]

proc span {edge low high} { format "%s:%.2f-%.2f" $edge $low $high }
proc left_of {inst} { expr {double([[$inst getBBox] xMin]) / $::dbu} }
proc right_of {inst} { expr {double([[$inst getBBox] xMax]) / $::dbu} }
proc bottom_of {inst} { expr {double([[$inst getBBox] yMin]) / $::dbu} }
proc top_of {inst} { expr {double([[$inst getBBox] yMax]) / $::dbu} }

# Put the beam input on the west edge, level with the segment-buffer gap
set gap_middle [expr {([top_of [lindex $south_row 0]] + [bottom_of [lindex $segbuf_pair 0]]) / 2}]
set_io_pin_constraint -pin_names {in_*} \
  -region [span left [expr {$gap_middle - 110}] [expr {$gap_middle + 110}]]

# Put both beam outputs on the east edge, facing the band
set_io_pin_constraint -pin_names {cb_*} \
  -region [span right [expr {$band_middle + 10}] [expr {$band_top - 20}]]
set_io_pin_constraint -pin_names {det_*} \
  -region [span right [expr {$band_bottom + 20}] [expr {$band_middle - 10}]]

# Bring the clocks in through the south channel west of u_send_ram0
# That channel lies nearest the middle of the south edge and opens straight
# into the band. No other signal shares it, since a reset beside the clocks
# there picks up their edges over 400 um without a cell to buffer it.
set clock_channel_west [right_of [lindex $south_row 1]]
set clock_channel_east [left_of [lindex $south_row 2]]
set_io_pin_constraint -pin_names {beam_clk fabric_clk} \
  -region [span bottom [expr {$clock_channel_west + 8}] [expr {$clock_channel_east - 8}]]

# Find the free stretches of the south edge
# They are the west strip, the south row's channels but the clock channel,
# and the south-east corner west of the bus slave.
set corner_west [expr {[right_of [lindex $south_row end]] + $min_channel + 5}]
set stretches [list [list $core_llx [expr {[left_of [lindex $south_row 0]] - 8}]]]
for {set i 1} {$i < [llength $south_row]} {incr i} {
  set west [right_of [lindex $south_row $i-1]]
  if {$west != $clock_channel_west} {
    lappend stretches [list [expr {$west + 8}] [expr {[left_of [lindex $south_row $i]] - 8}]]
  }
}
set corner [list $corner_west [expr {$corner_west + 80}]]
lappend stretches $corner

# Put each beam chain's ports in the stretch nearest its slice
# The stitch cuts a domain's flops into slices of equal count, so slices are
# wide where flops are sparse. These centres (um) come from the placed beam
# chains in the order of the settings, as the stitch prints them. The scan
# controls stay in the corner with the beam reset.
set slice_centres {710 1290 1558 1980 2209 2401 2780}
if {[llength $slice_centres] != [llength [lsearch -all -index 2 $scan_chains beam_clk]]} {
  error "pins: [llength $slice_centres] slice centres for the beam chains"
}
set fabric_scan_ports {}
set stretch_ports($corner) [concat beam_rst_n $test_inputs]
foreach chain $scan_chains {
  lassign $chain scan_input scan_output clock
  if {$clock eq "fabric_clk"} {
    lappend fabric_scan_ports $scan_input $scan_output
    continue
  }
  set centre [lindex $slice_centres 0]
  set slice_centres [lrange $slice_centres 1 end]
  set best ""
  foreach stretch $stretches {
    lassign $stretch low high
    set distance [expr {$centre < $low ? $low - $centre : max(0, $centre - $high)}]
    if {$best eq "" || $distance < $best} {
      set nearest $stretch
      set best $distance
    }
  }
  lappend stretch_ports($nearest) $scan_input $scan_output
}
foreach stretch $stretches {
  if {![info exists stretch_ports($stretch)]} continue
  set_io_pin_constraint -pin_names $stretch_ports($stretch) -region [span bottom {*}$stretch]
  puts "pins: [join $stretch_ports($stretch)] on [span bottom {*}$stretch]"
}

# Put the fabric chain and the bus slave in the south-east corner
# The fabric chain takes the west end, which lies nearest its slice.
set_io_pin_constraint -pin_names $fabric_scan_ports \
  -region [span bottom [expr {$corner_west + 100}] [expr {$corner_west + 120}]]
set_io_pin_constraint -pin_names {ahb_* fabric_rst_n} \
  -region [span bottom [expr {$corner_west + 130}] [expr {$core_urx - 20}]]

place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 20
