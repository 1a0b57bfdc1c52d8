# Sign-off configuration of the OCU's 120 MHz part, laid out from rtl/ as the block's only level
include = ["signoff/ocu.limits.toml", "signoff/ocu_common.toml"]
design = "design.json"

# The layout's and the views' build folders; a trial layout is judged with -D flow=FOLDER
[vars]
flow = "build/flow"
views = "build/views"

# Modes of the 120 MHz part
[[mode]]
name = "func"
sdc = ["constraints/ocu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ocu_shift.sdc"]

[files]
synth = "build/synth/ocu.v"
def = "$flow/final.def"
# The hand-off GDS, merged and filled, from make views
gds = "$views/ocu.gds"

# The kit's density rules judge a GDS as a whole die, and TopMetal2, which the block leaves to the
# chip, can never reach their 25%. They run apart, in ocu_density.toml, so that this configuration
# judges only what the block draws.

# Hand-off views, written by make views and copied to views/ by make views-commit
[[rebuilt]]
committed = "views/ocu.lef"
built = "$views/ocu.lef"

[[rebuilt]]
committed = "views/ocu_*.lib"
built = "$views/ocu_*.lib"
