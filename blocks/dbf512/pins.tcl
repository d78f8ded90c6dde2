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

# Put the beam reset, the scan ports and the bus slave in the south-east corner
set corner_west [expr {[right_of [lindex $south_row end]] + $min_channel + 5}]
set_io_pin_constraint -pin_names {beam_rst_n scan_*} \
  -region [span bottom $corner_west [expr {$corner_west + 80}]]
set_io_pin_constraint -pin_names {ahb_* fabric_rst_n} \
  -region [span bottom [expr {$corner_west + 100}] [expr {$core_urx - 20}]]

place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 20
