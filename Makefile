# Hooghly-DBF build

# Blocks
# Make works on the first block unless BLOCK names another, and make signoff
# and make ci without BLOCK cover them all.
BLOCKS := dbf dbf512 dbf512-90

include flow/blocks.mk
include flow/flow.mk
