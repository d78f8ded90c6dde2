# Hooghly-DBF release 1.3 sign-off configuration
include = "signoff/dbf.common.toml"
name = "dbf-1.3"
design = "$build/src/design.json"

# Build folders, which make passes as -D build=$(ECO_BUILD) -D base=$(BUILD)
[vars]
build = "build/dbf-1.3"
base = "build/dbf-1.1"

[files]
synth = "$build/1_synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

[frozen]
start = "$base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The spare flip-flops, whose clock pins are tied low
except = ["spare_*_flop_*"]
reason = "the spare flip-flops are added with their clock pins tied low, so they join no clock tree, but the comparison counts every added flip-flop"

[[goal]]
figure = "cells_moved"
max = 0

# Bounds from the spare clusters, derived in the release's run record
[[goal]]
figure = "cells_added"
max = 330

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 110
