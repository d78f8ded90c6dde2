# Pin placement of dbf512-90
# The grade is a drop-in for dbf512 and keeps its pins, the scan pins among
# them.
source blocks/dbf512/pins.tcl
