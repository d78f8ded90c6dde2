# Make settings of dbf

BUILD ?= build/dbf
DESIGN_JSON ?= design.json

# Releases in order
# Each release after the first is an ECO on the one before it.
RELEASES := 1.0 1.1 1.3 1.4 1.5
ECO_KIND_1.1 := functional
ECO_KIND_1.3 := spare
ECO_KIND_1.4 := metal
ECO_KIND_1.5 := metal
ECO_DIR := eco

# Units whose shared form in units/ must equal the last release's copy
SHARED_UNITS := dbf_regs dbf_cdc

# Sign-off
# The releases were built on 8 threads.
SIGNOFF_THREADS := 8

# Negative case of the metal ECO
# The patch adds a cone that needs more XOR spares than the design holds.
METAL_SHORTAGE_PATCH := tests/cases/spare_shortage.patch
METAL_SHORTAGE_KIND := xor2
