# Power grid of dbf512-90
# The grade keeps the grid of dbf512.
source blocks/dbf512/pdn.tcl
