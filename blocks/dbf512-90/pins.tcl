# Pin placement of dbf512-90
# The grade is a drop-in for dbf512: each signal pin takes the exact layer
# and rectangle of dbf512 release 1.0's pin from the table of that release's
# abstract (setting pin_reference). The supply pins come from the grid.
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set channel [open $pin_reference]
set placed 0
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] ne "pin" || [lindex $line 3] ne "SIGNAL"} continue
  lassign [lrange $line 1 end] name direction use layer_name x1 y1 x2 y2
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "pins: $name of $pin_reference is no port" }
  if {[string tolower [$bterm getIoType]] ne [string tolower $direction]} {
    error "pins: $name is [$bterm getIoType] here and $direction in $pin_reference"
  }
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} { error "pins: no layer $layer_name" }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
  $bpin setPlacementStatus PLACED
  incr placed
}
close $channel
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr ports
  if {[llength [$bterm getBPins]] != 1} {
    error "pins: [$bterm getName] has [llength [$bterm getBPins]] pins from $pin_reference"
  }
}
puts "pins: $placed pins of $ports ports placed as in $pin_reference"
