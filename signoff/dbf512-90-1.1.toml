# DBF512-90 release 1.1 sign-off configuration
include = "signoff/dbf512-90.common.toml"
name = "dbf512-90-1.1"
design = "$build/src/design.json"

# Build folders, which make passes as -D build=$(ECO_BUILD) -D base=$(BUILD)
[vars]
build = "build/dbf512-90-1.1"
base = "build/dbf512-90"

[files]
synth = "$build/1_synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# A metal revision: every cell in place and the masks above met3 unchanged
[frozen]
start = "$base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["via3", "met4", "via4", "met5"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Bound from the ECO's change list, derived in the release's run record
[[goal]]
figure = "nets_rerouted"
max = 22

# The count check of the grade's input, planted in the release's patched
# copy of the sources, which its bench reads
[[fault]]
name = "held_over_bound"
build = "patch -s -p1 -d build/dbf512-90-1.1/src < tests/cases/held_over_bound.patch"
fails = "bench"
