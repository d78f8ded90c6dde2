# Make settings of dbf512

BUILD ?= build/dbf512
DESIGN_JSON ?= blocks/dbf512/design.json

# Releases in order
# Release 1.1 is a metal revision of 1.0 on its spares.
RELEASES := 1.0 1.1
ECO_KIND_1.1 := metal

# Negative case of the metal ECO
# The patch adds a cone that needs more XOR spares than the design holds.
METAL_SHORTAGE_PATCH := tests/cases/spare_shortage_units.patch
METAL_SHORTAGE_KIND := xor2

# Sign-off
# Coverage joined the sign-off groups of continuous integration at the RTL
# freeze. The layouts are built on 8 threads.
FUNCTION_GROUPS ?= lock,design,bench,coverage,mutants
SIGNOFF_THREADS := 8
