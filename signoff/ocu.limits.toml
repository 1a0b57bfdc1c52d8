# Sustenance-OCU object classifier: the specification's sign-off limits

kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 31,000 placed cells; this is a ceiling at twice that
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Pixel stream from the adjacent classifier
[[timing.port]]
name = ["s_axis_*"]
modes = ["func", "shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Results to the ejector scheduler across the die
[[timing.port]]
name = ["m_axis_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Raw-spectrum pass-through, distant receiver in, frame-store writer out
[[timing.port]]
name = ["raw_in*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.6]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["raw_out*"]
modes = ["func", "shift"]
output_ns = [0.0, 3.8]
load_ff = 10.0

# Scan ports from the tester, a quarter of the period each way
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Clock and asynchronous reset
[[timing.port]]
name = ["clk", "rst_n"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"

# Sustained belt workload: 128 runs and 16 merges per 2048-pixel line
[[goal]]
figure = "bench_sustained_throughput"
min = 0.95

# Peak: one pixel per cycle
[[goal]]
figure = "bench_min_peak_throughput"
min = 1.0

# Result at most 160/LANES + 11 cycles after scoring starts
[[goal]]
figure = "result_latency_margin"
value = "160 / bench_lanes + 11 - bench_max_result_latency"
min = 0.0

# Pass-through latency of exactly two cycles
[[goal]]
figure = "bench_max_passthru_latency"
max = 2.0

[[goal]]
figure = "bench_min_passthru_latency"
min = 2.0

# Outline from 52% starting utilization at 1.4:1, 2217 x 1584 um at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 3520000
