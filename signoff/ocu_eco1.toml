# Sign-off configuration of metal-only change 1 (release 1.3) on the routed 1.2 layout
include = ["signoff/ocu.limits.toml", "signoff/ocu_common.toml"]
design = "eco/design.json"

[vars]
base = "build/flow"
flow = "build/eco1/flow"
views = "build/eco1/views"

# Modes of the 120 MHz part
[[mode]]
name = "func"
sdc = ["constraints/ocu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ocu_shift.sdc"]

# The patched RTL's synthesis, and the changed layout with its hand-off GDS
[files]
synth = "build/eco1/synth/ocu.v"
def = "$flow/final.def"
gds = "$views/ocu.gds"

# Seven spare gates are wired in, and sixteen nets are routed again on Metal2 and Metal3, so the
# layers below change and the frozen layers are the ones above them. What changes, and why:
#   Metal1, Via1  pin access of the spare gates and of the loads that move to them
#   Metal2, Via2  horizontal runs of the rerouted nets
#   Metal3        their vertical runs
# The item-7 loop's upper wiring, the pass-through bus and the power grid lie on the frozen layers.
[frozen]
start = "$base/final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change on the spare cells that release 1.1 placed; the patch is eco/gates.tcl"

# Hand-off views of release 1.3
[[rebuilt]]
committed = "views/eco1/ocu.lef"
built = "$views/ocu.lef"

[[rebuilt]]
committed = "views/eco1/ocu_*.lib"
built = "$views/ocu_*.lib"

# No cell may be added, removed, moved or resized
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
