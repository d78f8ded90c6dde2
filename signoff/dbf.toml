# Hooghly-DBF sign-off configuration
include = "signoff/dbf.common.toml"
design = "design.json"

# Build folder, which make passes as -D build=$(BUILD)
[vars]
build = "build/dbf"

[files]
synth = "$build/1_synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"
