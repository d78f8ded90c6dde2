# Pin placement of dbf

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

# Put the beam input at mid-height on the west edge
set_io_pin_constraint -pin_names {in_*} \
  -region [span left [expr {$band_middle - 110}] [expr {$band_middle + 110}]]

# Put both beam outputs on the east edge, facing the band
set_io_pin_constraint -pin_names {cb_*} \
  -region [span right [expr {$band_middle + 10}] [expr {$band_top - 20}]]
set_io_pin_constraint -pin_names {det_*} \
  -region [span right [expr {$band_bottom + 20}] [expr {$band_middle - 10}]]

# Bring the clocks in through the south channel nearest the middle
# The middle of the south edge lies under u_send_ram, so the clock root uses
# the channel on its west side, which opens straight into the band. No other
# signal shares the channel, since a reset beside the clocks there picks up
# their edges over 400 um without a cell to buffer it.
set clock_channel_west [right_of [lindex $south_row 1]]
set clock_channel_east [left_of [lindex $south_row 2]]
set_io_pin_constraint -pin_names {beam_clk fabric_clk} \
  -region [span bottom [expr {$clock_channel_west + 8}] [expr {$clock_channel_east - 8}]]

# Put the bus slave in the south-east corner
set_io_pin_constraint -pin_names {ahb_* fabric_rst_n} \
  -region [span bottom [expr {$core_urx - 420}] [expr {$core_urx - 20}]]

# Put the beam reset and the scan ports between the south row and the bus slave
set scan_west [left_of [lindex $north_row [llength $south_row]]]
set_io_pin_constraint -pin_names {beam_rst_n scan_*} \
  -region [span bottom [expr {$scan_west + 20}] [expr {$core_urx - 440}]]

place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 20
