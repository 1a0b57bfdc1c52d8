# Sign-off configuration of the 133 MHz speed grade, the 120 MHz part's RTL laid out at 7.5 ns
# on the part's outline, pins, macro places and grid
include = ["signoff/ocu.limits.toml", "signoff/ocu_common.toml"]
design = "g133/design.json"

[vars]
flow = "build/g133/flow"
views = "build/g133/views"

# The functional mode at the grade's period; scan shift as in the 120 MHz part
[[mode]]
name = "func"
sdc = ["constraints/ocu_func_133.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ocu_shift.sdc"]

# The grade's synthesis, its layout and its hand-off GDS
[files]
synth = "build/g133/synth/ocu.v"
def = "$flow/final.def"
gds = "$views/ocu.gds"

# Hand-off views of the grade, built in its folder and committed apart from the 120 MHz part's
[[rebuilt]]
committed = "views/g133/ocu.lef"
built = "$views/ocu.lef"

[[rebuilt]]
committed = "views/g133/ocu_*.lib"
built = "$views/ocu_*.lib"

# The grade's clock: the limits allow 8.333 ns, the grade promises 7.5
[[goal]]
figure = "period_ns"
max = 7.5
