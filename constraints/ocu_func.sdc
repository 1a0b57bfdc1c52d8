# OCU functional mode at 120 MHz

# Clock
set clock_period 8.333
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test controls
# At-speed test is launch-off-capture (VLSI Test Background, section 1.5.2), so scan_en changes
# only in the slow shift cycles and stays low in every functional cycle.
set_case_analysis 0 [get_ports scan_en]
# scan_mode only hands the reset to the tester, so it is low in operation and rst_n then
# reaches the synchronizer alone.
set_case_analysis 0 [get_ports scan_mode]

# The pin-to-synchronizer wire of rst_n, in ns
set reset_bound 4.0

source [file join [file dirname [info script]] ocu_ports.sdc]
