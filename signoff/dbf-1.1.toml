# Hooghly-DBF release 1.1 sign-off configuration
include = "signoff/dbf.common.toml"
name = "dbf-1.1"
design = "$build/src/design.json"

# Build folders, which make passes as -D build=$(ECO_BUILD) -D base=$(BUILD)
[vars]
build = "build/dbf-1.1"
base = "build/dbf"

[files]
synth = "$build/1_synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

[frozen]
start = "$base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The gates of the old discard counter's next-state logic, and the repair
# buffer inside it, which the patch leaves without loads and removes (the
# ECO report's list of removed cells)
except = [
  "rebuffer3504",
  "u_cdc._0208_",
  "u_cdc._0209_",
  "u_cdc._0210_",
  "u_cdc._0211_",
  "u_cdc._0212_",
  "u_cdc._0213_",
  "u_cdc._0214_",
  "u_cdc._0215_",
  "u_cdc._0216_",
  "u_cdc._0217_",
  "u_cdc._0218_",
  "u_cdc._0219_",
  "u_cdc._0220_",
  "u_cdc._0221_",
  "u_cdc._0222_",
  "u_cdc._0223_",
  "u_cdc._0224_",
  "u_cdc._0225_",
  "u_cdc._0226_",
  "u_cdc._0227_",
  "u_cdc._0228_",
  "u_cdc._0229_",
  "u_cdc._0230_",
  "u_cdc._0231_",
  "u_cdc._0232_",
  "u_cdc._0233_",
  "u_cdc._0234_",
  "u_cdc._0235_",
  "u_cdc._0236_",
  "u_cdc._0237_",
  "u_cdc._0238_",
  "u_cdc._0239_",
  "u_cdc._0240_",
  "u_cdc._0241_"
]
reason = "the patch replaces the next-state logic of u_cdc.beam_discards, so the old logic's gates are left without loads and are removed"

[[goal]]
figure = "cells_moved"
max = 0

# Bounds from the resynthesized cone, derived in the ECO's run record
[[goal]]
figure = "cells_added"
max = 39

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "nets_rerouted"
max = 110
