# Settings of the 133 MHz speed grade over those of flow/settings.tcl
# The layout stages and the clock report read this file last, so each value here replaces the
# 120 MHz part's for the grade alone, and the part's own build stays as it was.

# SRAM clock window of the routed layout, by macro class
# At 7.5 ns the 512x64 read needs its macro clocked ahead, and the loop's DIN endpoints pay for
# each further advance, so the record macros get a narrow window. The first layout at 7.5 ns met
# every path with the placement target, repair margins and placement settings of the 120 MHz part,
# so those stay as they are.
dict set sram_clock_bounds RM_IHPSG13_1P_512x64_c2_bm_bist {-0.40 -0.15}
dict set sram_clock_bounds RM_IHPSG13_1P_256x32_c2_bm_bist {-0.45 -0.05}
dict set sram_clock_bounds RM_IHPSG13_1P_256x16_c2_bm_bist {-0.45 -0.05}
dict set sram_clock_bounds RM_IHPSG13_1P_64x64_c2_bm_bist {-0.45 -0.05}
