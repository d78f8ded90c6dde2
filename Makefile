# Hooghly-DBF build

# Block and builds
BLOCK_DIR := blocks/dbf
BUILD ?= build/dbf
ECO_RELEASE ?= 1.1

include flow/flow.mk
