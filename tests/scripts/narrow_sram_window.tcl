# Run-list window that the 1.2 layout's run-list SRAMs, clocked 0.32 and 0.37 ns early, both miss
dict set sram_clock_bounds RM_IHPSG13_1P_256x32_c2_bm_bist {-0.30 -0.10}
