# Memories, scan, reset and power of the OCU, shared by every part and change of it. The modes are
# each configuration's own, because the speed grades time the functional mode at their own period.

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

# Power at the sustained workload, typical corner: 20% below release 1.0's 56.5 mW
[[goal]]
figure = "power_mw"
max = 45.0

# Sustained belt workload, every run that measures it: the evenly spaced lanes and the items at
# random places, each with a beat offered in every cycle
[[goal]]
figure = "bench_min_sustained_throughput"
min = 0.95
