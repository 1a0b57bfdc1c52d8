# OCU scan shift at 25 MHz

# Clock
set clock_period 40.0
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test controls
# scan_en is timed in this mode only. At-speed test is launch-off-capture (VLSI Test Background,
# section 1.5.2), so scan_en changes only in these slow shift cycles.
# The tester owns the reset while shifting, so scan_mode is high and rst_n bypasses the synchronizer.
set_case_analysis 1 [get_ports scan_mode]

# rst_n reaches every flop through the bypass here, so its bound allows for the reset tree
set reset_bound 20.0

source [file join [file dirname [info script]] ocu_ports.sdc]
