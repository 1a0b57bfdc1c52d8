# No global connection for the SRAMs' array supply
set supply_pin_patterns {^VDD$ ^VDD!$}
