# Hooghly-DBF build

# Block and builds
BLOCK_DIR := blocks/dbf
BUILD ?= build/dbf

# Releases in order
# Each release after the first is an ECO on the one before it.
RELEASES := 1.0 1.1 1.3 1.4
ECO_KIND_1.1 := functional
ECO_KIND_1.3 := spare
ECO_KIND_1.4 := metal

include flow/flow.mk
