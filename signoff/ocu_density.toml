# The kit's density rules on a filled GDS, run with --only drc on each layout that make signoff builds
include = ["signoff/ocu.toml"]

# The kit's extra rules are judged in the block's own sign-off, so they are left out here.
[decks]
density = true
extra_rules = false
