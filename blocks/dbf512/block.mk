# Make settings of dbf512

BUILD ?= build/dbf512
DESIGN_JSON ?= blocks/dbf512/design.json

# Releases in order
RELEASES := 1.0

# Sign-off
# Coverage joined the sign-off groups of continuous integration at the RTL
# freeze. The layouts are built on 8 threads.
FUNCTION_GROUPS ?= lock,design,bench,coverage,mutants
SIGNOFF_THREADS := 8
