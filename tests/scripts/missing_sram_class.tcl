# Bounds that leave out the coefficient SRAM's class
dict unset sram_clock_bounds RM_IHPSG13_1P_64x64_c2_bm_bist
