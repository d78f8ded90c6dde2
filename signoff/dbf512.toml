# DBF512 sign-off configuration
include = "signoff/dbf512.common.toml"
design = "blocks/dbf512/design.json"

# Build folder, which make passes as -D build=$(BUILD)
[vars]
build = "build/dbf512"

[files]
synth = "$build/1_synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"
