# Register clock spread bound at half the 1.2 layout's 0.198 ns
set register_spread_bound 0.10
