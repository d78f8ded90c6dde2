# Make settings of dbf512-90

BUILD ?= build/dbf512-90
DESIGN_JSON ?= blocks/dbf512-90/design.json

# The speed grade keeps the top module of dbf512 and has a sign-off
# configuration of its own.
SIGNOFF_CONFIG := signoff/dbf512-90.toml

# The settings, floorplan and grid of dbf512 that the grade sources, and the
# table of dbf512 release 1.0's pins that its pins take
BLOCK_SOURCES := $(addprefix blocks/dbf512/,settings.tcl floorplan.tcl pdn.tcl) blocks/dbf512-90/dbf512-1.0_pins.txt

# Releases in order
# Release 1.1 is a metal revision of 1.0 on its spares.
RELEASES := 1.0 1.1
ECO_KIND_1.1 := metal

# The grade takes the patches and tests of dbf512, whose RTL it shares.
ECO_DIR := eco/dbf512

# Negative case of the metal ECO
# The patch adds a cone that needs more XOR spares than the design holds.
METAL_SHORTAGE_PATCH := tests/cases/spare_shortage_units.patch
METAL_SHORTAGE_KIND := xor2

# Sign-off
# Coverage joined the sign-off groups of continuous integration at the
# grade's release, as at dbf512's RTL freeze. The layouts are built on 8
# threads.
FUNCTION_GROUPS ?= lock,design,bench,coverage,mutants
SIGNOFF_THREADS := 8
