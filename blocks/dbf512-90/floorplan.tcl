# Macro placement of dbf512-90
# The grade keeps the macro places of dbf512.
source blocks/dbf512/floorplan.tcl
