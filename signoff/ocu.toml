# Sign-off configuration of the OCU, the block's only level
include = "signoff/ocu.limits.toml"
design = "design.json"

# The layout's and the views' build folders; a trial layout is judged with -D flow=FOLDER
[vars]
flow = "build/flow"
views = "build/views"

[files]
synth = "build/synth/ocu.v"
def = "$flow/final.def"
# The hand-off GDS, merged and filled, from make views
gds = "$views/ocu.gds"

# The kit's density rules on the filled GDS, judged at every full and release sign-off
[decks]
density = true

[[mode]]
name = "func"
sdc = ["constraints/ocu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ocu_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# Reset
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan mode the bypass mux hands the reset pin to every flop, and the tester holds it steady while the slow shift clock runs"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, released through the two-flop synchronizer in ocu_reset_sync"

# Hand-off views, written by make views and copied to views/ by make views-commit
[[rebuilt]]
committed = "views/ocu.lef"
built = "$views/ocu.lef"

[[rebuilt]]
committed = "views/ocu_*.lib"
built = "$views/ocu_*.lib"

# Power at the sustained workload, typical corner: 20% below release 1.0's 56.5 mW
[[goal]]
figure = "power_mw"
max = 45.0
