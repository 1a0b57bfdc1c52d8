# Settings of the 133 MHz speed grade over those of flow/settings.tcl
# The layout stages and the clock report read this file last, so each value here replaces the
# 120 MHz part's for the grade alone, and the part's own build stays as it was.

# SRAM clock target at placement
# The feed nearest to each SRAM inside the window wins, so the record macros landed at the late
# end of the 120 MHz part's window (0.17 ns ahead), and their 512x64 read, the class that binds at
# 7.5 ns, kept 0.09 ns. A narrower window in the middle clocks them about 0.1 ns earlier, which
# the loop's DIN endpoints and the other macros' writes (0.5 ns or more) can pay.
set sram_clock_window {-0.28 -0.20}

# SRAM clock window of the routed layout, by macro class
# At 7.5 ns the 512x64 read needs its macro clocked ahead, and the loop's DIN endpoints pay for
# each further advance, so the record macros get a narrow window.
dict set sram_clock_bounds RM_IHPSG13_1P_512x64_c2_bm_bist {-0.40 -0.15}
dict set sram_clock_bounds RM_IHPSG13_1P_256x32_c2_bm_bist {-0.45 -0.05}
dict set sram_clock_bounds RM_IHPSG13_1P_256x16_c2_bm_bist {-0.45 -0.05}
dict set sram_clock_bounds RM_IHPSG13_1P_64x64_c2_bm_bist {-0.45 -0.05}

# The placement target, the repair margins and the placement settings are those of the 120 MHz
# part, which met every other class at 7.5 ns.
