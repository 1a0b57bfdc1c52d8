# The kit's density rules on a filled GDS, run with --only drc on each layout that make signoff builds
include = ["signoff/ocu.toml"]

[decks]
density = true
