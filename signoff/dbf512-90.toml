# DBF512-90 sign-off configuration, the speed grade of dbf512
include = "signoff/dbf512-90.common.toml"
design = "blocks/dbf512-90/design.json"

# Build folder, which make passes as -D build=$(BUILD)
[vars]
build = "build/dbf512-90"

[files]
synth = "$build/1_synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# The count check of the grade's input: a ready rule that lets a 513th pair
# in fails the bench, on the count assertion in the input unit
[[fault]]
patch = "tests/cases/held_over_bound.patch"
fails = "bench"
